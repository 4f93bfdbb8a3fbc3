# run by the router with LEVEL and BUILD_DIR set; STAGE names the database and its SPEF (final by default)
set stage_corners {slow fast}
source flow/setup.tcl
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database $build/$stage.odb
set parasitics $build/$stage.spef
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    error "port_slacks: no $file"
  }
}
read_db $database
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach stage_corner $stage_corners {
  read_spef -corner $stage_corner $parasitics
}

# interfaces by the names of their ports
if {$level eq "tex_l1"} {
  set interfaces {request req_* return ret_* miss miss_* fill fill_* ring {ring_in_* ring_out_*}}
} else {
  set interfaces {lookup lookup_* advance adv_* texel texel_* miss miss_* fill fill_*}
}

# Port budgets as the timer holds them, from its own copy of the constraints, in which every input and
# output delay names its ports.
set budgets {}
set sdc_copy [file tempfile sdc_copy_name .sdc]
close $sdc_copy
write_sdc $sdc_copy_name
set channel [open $sdc_copy_name]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s(.*)$} $line -> direction value options]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $options -> ports]} {
    continue
  }
  set sides {max min}
  if {[regexp {(^|\s)-max(\s|$)} $options]} {
    set sides max
  } elseif {[regexp {(^|\s)-min(\s|$)} $options]} {
    set sides min
  }
  foreach port $ports {
    foreach side $sides {
      set values [expr {[dict exists $budgets $port $side] ? [dict get $budgets $port $side] : {}}]
      dict set budgets $port $side [linsert $values end $value]
    }
  }
}
close $channel
file delete $sdc_copy_name

# worst slack of the paths that the options select, with the two ends of the worst path
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# the range of the ports' delays on one side, or the ports without one
proc budget_range {ports side} {
  set values {}
  set missing {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $::budgets $name $side]} {
      lappend values {*}[dict get $::budgets $name $side]
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    return [list {} $missing]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [expr {$low == $high ? [format %g $low] : [format "%g to %g" $low $high]}] {}
}

set failures 0
foreach {interface patterns} $interfaces {
  set faults {}
  set figures {}
  set setup {}
  set hold {}
  foreach direction {input output} option {-from -to} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      continue
    }

    set range_of {}
    foreach side {max min} {
      lassign [budget_range $ports $side] range missing
      if {[llength $missing]} {
        lappend faults "[llength $missing] ${direction}s without a $side delay, such as [lindex $missing 0]"
      } else {
        dict set range_of $side $range
      }
    }
    if {[dict exists $range_of max] && [dict exists $range_of min]} {
      lappend figures "$direction delay [dict get $range_of max] ps (min [dict get $range_of min])"
    }

    set worst_setup [worst_path $option $ports -path_delay max -scene slow]
    set worst_hold [worst_path $option $ports -path_delay min -scene fast]
    if {![llength $worst_setup] || ![llength $worst_hold]} {
      lappend faults "no timed [expr {[llength $worst_setup] ? "hold" : "setup"}] path [expr {$direction eq "input" ? "from" : "to"}] its ${direction}s"
    }
    if {[llength $worst_setup] && (![llength $setup] || [lindex $worst_setup 0] < [lindex $setup 0])} {
      set setup $worst_setup
    }
    if {[llength $worst_hold] && (![llength $hold] || [lindex $worst_hold 0] < [lindex $hold 0])} {
      set hold $worst_hold
    }
  }

  if {![llength $setup] && ![llength $hold] && ![llength $faults]} {
    lappend faults "no port matches $patterns"
  }
  foreach check {setup hold} corner {SS FF} {
    set worst [set $check]
    if {[llength $worst]} {
      lassign $worst slack from to
      lappend figures [format "%s %.1f ps at %s (%s to %s)" $check $slack $corner $from $to]
      if {$slack < 0} {
        lappend faults "$check slack negative"
      }
    }
  }
  set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}]
  puts "port_slacks $interface ([join $patterns { }]): [join $figures {, }]: $verdict"
  if {[llength $faults]} {
    incr failures
  }
}

if {$failures} {
  error "port_slacks: $failures interfaces fail in $database"
}
puts "port_slacks: every interface met in $database"
