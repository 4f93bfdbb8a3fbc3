# Clock arrival at every register and memory clock pin, each corner on its own: the mean of the early and
# late arrival of the rising edge, as the port budgets count it. Skew is the spread over the registers;
# the memories are given against the registers' mean.
proc clock_arrival {pin scene clock} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc report_clock_tree {file} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      set registers {}
      set register_pins {}
      set macro_pins {}
      foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set time [clock_arrival $pin $scene_name $name]
        if {$time eq {}} {
          continue
        }
        if {[get_property [$pin instance] ref_name] in $::macro_names} {
          lappend macro_pins [list [get_full_name $pin] $time]
        } else {
          lappend registers $time
          lappend register_pins [list [get_full_name $pin] $time]
        }
      }
      if {![llength $registers]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set line [format "clock %s corner %s registers %d insertion %.1f ps skew %.1f ps (%.1f to %.1f)" \
        $name $scene_name [llength $registers] $mean [expr {$high - $low}] $low $high]
      puts $line
      puts $channel $line
      set ranked [lsort -real -index 1 $register_pins]
      foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        puts $channel [format "  %s %.1f" {*}$entry]
      }
      if {[llength $macro_pins]} {
        set times [lmap entry $macro_pins { lindex $entry 1 }]
        set line [format "clock %s corner %s memories %d from %.1f to %.1f ps, %.1f to %.1f ps off the registers' mean" \
          $name $scene_name [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
          [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
        puts $line
        puts $channel $line
        foreach entry [lsort -index 0 $macro_pins] {
          puts $channel [format "  %s %.1f" {*}$entry]
        }
      }
    }
  }
  close $channel
}
