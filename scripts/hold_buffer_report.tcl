# Where the hold buffers of a routed level sit. Each chain of hold buffers is grouped by the start and end
# of the worst hold path through its head, and each buffer gets a removal margin: its output's hold slack
# less its own delay, the worse of the two corners, with the extracted wires of the stage. The eco stage
# screens a removal against the same figure.
set stage_corners {slow fast}
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach stage_corner $stage_corners {
  read_spef -corner $stage_corner $build/$stage.spef
}
if {[info exists ::env(SCAN_SHIFT)]} {
  set_case_analysis 1 [get_ports scan_en]
}
set report $::env(REPORT_FILE)

proc point_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[.*} [get_full_name $pin] {}]"
  }
  set inst [$pin instance]
  set ref [get_property $inst ref_name]
  set name [get_property $pin lib_pin_name]
  if {$ref in $::macro_names} {
    return "memory $ref [regsub {\[.*} $name {}]"
  }
  return "register $name"
}

proc delay_of {inst corner} {
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set delays {}
  foreach edge {rise fall} {
    set in [get_property $input arrival_min_$edge]
    set out [get_property $output arrival_min_$edge]
    lappend delays [expr {$out - $in}]
  }
  tcl::mathfunc::min {*}$delays
}

# corner by corner: each buffer's output slack and delay
set buffers [get_cells hold*]
set margin {}
foreach stage_corner $stage_corners {
  foreach inst $buffers {
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    set paths [find_timing_paths -path_delay min -through $output -scene $stage_corner -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set value [expr {$slack - [delay_of $inst $stage_corner]}]
    set name [get_full_name $inst]
    if {![dict exists $margin $name] || $value < [lindex [dict get $margin $name] 0]} {
      dict set margin $name [list $value $stage_corner [point_kind [get_property $path startpoint]] [point_kind [get_property $path endpoint]]]
    }
  }
}

set kinds {}
set spare 0
foreach {name entry} $margin {
  lassign $entry value worst start end
  dict incr kinds "$start -> $end ($worst)"
  if {$value > $::eco_hold_keep} {
    incr spare
  }
}
set channel [open $report w]
puts $channel "hold buffers [llength $buffers], by the worst hold path through each (worse corner in brackets)"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $channel [format "%6d  %s" $count $kind]
}
puts $channel "buffers with more than $eco_hold_keep ps of hold slack beyond their own delay at both corners: $spare"
close $channel
set channel [open $report.details w]
foreach {name entry} $margin {
  puts $channel "$name [format %.1f [lindex $entry 0]] [lrange $entry 1 end]"
}
close $channel
puts [read [set channel [open $report]]]
close $channel
