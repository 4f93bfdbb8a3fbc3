source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.tcl

# constraints of the main mode, unless a test names others
set sdc_file constraints/${level}_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# One corner a session, the slow one unless a view of another is written. The stages from the clock
# tree on repair setup and hold together, so they load the slow and the fast corner.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {![info exists stage_corners]} {
  set stage_corners [list $corner]
}
array set corner_code {slow SS fast FF typical TT}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach stage_corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $stage_corner] : {}}]
  foreach lib [concat [corner_libs $corner_code($stage_corner)] $macro_libs] {
    read_liberty {*}$corner_option $lib
  }
}

# hardened blocks, by the views that their own flow wrote
set block_lefs {}
foreach block $blocks {
  set block_dir [file join [file dirname $build] $block]
  foreach stage_corner $stage_corners {
    set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $stage_corner] : {}}]
    read_liberty {*}$corner_option $block_dir/${block}_$stage_corner.lib
  }
  lappend block_lefs $block_dir/$block.lef
}

# a constraint that matches nothing fails the stage
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  # The fast libraries lack a few arcs (STA-1122), which the timer reports when the constraints first
  # build the timing graph; that says nothing of the constraints.
  set faults [regexp -all -inline -line {^\[WARNING STA-(?!1122\])\d+\].*$} $messages]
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
# nets on the named pins, and back from each through the buffers and inverters that drive it, so that a
# long bus keeps its layers on every segment that repair has cut it into
proc buffered_nets_of_pins {patterns} {
  set nets {}
  set pending [nets_of_pins $patterns]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    if {$name in $nets} {
      continue
    }
    lappend nets $name
    foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
      if {[regexp {^(BUF|INV)x} [get_property [$driver instance] ref_name]]} {
        foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
          lappend pending [get_full_name [get_nets -of_objects $input]]
        }
      }
    }
  }
  lsort $nets
}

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
