# prints the slow-corner libraries of the flow
source flow/platform.tcl
puts [join [concat $slow_libs $macro_libs] " "]
