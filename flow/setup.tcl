source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.tcl

# constraints of the main mode, unless a test names others
set sdc_file constraints/${level}_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# one corner a session, the slow one unless a view of another is written
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
array set corner_code {slow SS fast FF typical TT}
foreach lib [concat [corner_libs $corner_code($corner)] $macro_libs] {
  read_liberty $lib
}

# hardened blocks, by the views that their own flow wrote
set block_lefs {}
foreach block $blocks {
  set block_dir [file join [file dirname $build] $block]
  read_liberty $block_dir/${block}_$corner.lib
  lappend block_lefs $block_dir/$block.lef
}

# a constraint that matches nothing fails the stage
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $faults]} {
    error "constraints in $file do not apply as written:\n[join $faults \n]"
  }
}

# no unconstrained endpoint, unclocked register or loop
proc check_constraints {report} {
  check_setup -verbose > $report
  set text [read [set channel [open $report]]]
  close $channel
  set warnings [regexp -all -inline -line {^Warning: .*$} $text]
  if {[llength $warnings]} {
    error "check_setup (see $report):\n[join $warnings \n]"
  }
}

# steps of the router's own that the tool layer adds at named points of the flow
proc run_hooks {point} {
  if {![info exists ::env(ROUTER_HOOKS)]} {
    return
  }
  foreach hook [lsort [glob -nocomplain $::env(ROUTER_HOOKS)/$point.tcl]] {
    uplevel #0 [list source $hook]
  }
}

# nets on the named pins of the hardened blocks
proc nets_of_pins {patterns} {
  set nets {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend nets [get_full_name $net]
      }
    }
  }
  lsort -unique $nets
}
