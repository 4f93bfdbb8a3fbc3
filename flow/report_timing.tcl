source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# paths at the slow corner
set report $build/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_constraints $build/${stage}_check_setup.rpt

# summary
set summary [open $build/${stage}_summary.txt w]
puts $summary "wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps"
puts $summary "tns [format %.1f [total_negative_slack -max]] ps"
puts $summary "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $summary "worst hold slack [format %.1f [worst_slack -min]] ps"

# cells, and utilization as standard-cell area over the core less the macros
set cells 0
set slvt 0
set cell_area 0
set physical 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr physical
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary "cells $cells, taps and row ends $physical"
puts $summary "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2, core [format %.1f $core_area] um2"
puts $summary "utilization [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]] %"
puts $summary "slvt [format %.1f [expr {100.0 * $slvt / $cells}]] % of cells"

# worst paths overall, between registers and from inputs
proc list_paths {summary title path_ends} {
  puts $summary $title
  foreach path_end $path_ends {
    set start [$path_end startpoint]
    set depth 0
    set counting 0
    foreach pin [lreverse [[$path_end path] pins]] {
      if {$pin eq $start} {
        set counting 1
        continue
      }
      if {$counting && ![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $summary "  [format %.1f [expr {[$path_end slack] * 1e12}]] $depth [get_full_name $start] [get_full_name [$path_end endpoint]]"
  }
}
list_paths $summary "worst paths (slack ps, depth, start, end)" \
  [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
list_paths $summary "worst paths between registers and memories" \
  [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -sort_by_slack]
list_paths $summary "worst paths from inputs" \
  [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 5 -sort_by_slack]

# worst slack of each interface, into and out of the level, and through the named pins of blocks
proc worst_of {path_ends} {
  if {![llength $path_ends]} {
    return -
  }
  format %.1f [expr {[[lindex $path_ends 0] slack] * 1e12}]
}
puts $summary "interfaces (worst slack ps from inputs, to outputs)"
foreach interface $report_interfaces {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}*]
  set from_inputs -
  set to_outputs -
  if {[llength $inputs]} {
    set from_inputs [worst_of [find_timing_paths -path_delay max -from $inputs -sort_by_slack]]
  }
  if {[llength $outputs]} {
    set to_outputs [worst_of [find_timing_paths -path_delay max -to $outputs -sort_by_slack]]
  }
  puts $summary "  $interface $from_inputs $to_outputs"
}
foreach pattern $report_pins {
  list_paths $summary "worst paths through $pattern" \
    [find_timing_paths -path_delay max -through [get_pins $pattern] -group_path_count 5 -sort_by_slack]
}

# Nets that cross the level's congestion cut in the global routes, by layer, against the tracks that cross
# it on each layer of the other direction.
run_hooks route_layers
global_route -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt
lassign [lmap value $congestion_cut { expr {round($value * $dbu)} }] x0 y0 x1 y1
set vertical [expr {$x0 == $x1}]
set crossing {}
set by_layer [dict create]
set bus_by_layer [dict create]
set buses [nets_of_pins $bus_pins]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$vertical} {
      set crosses [expr {[$box xMin] < $x0 && [$box xMax] > $x0 && [$box yMax] > $y0 && [$box yMin] < $y1}]
    } else {
      set crosses [expr {[$box yMin] < $y0 && [$box yMax] > $y0 && [$box xMax] > $x0 && [$box xMin] < $x1}]
    }
    if {$crosses} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  if {[llength $layers]} {
    lappend crossing [$net getName]
    set bus [expr {[lsearch -exact -sorted $buses [$net getName]] >= 0}]
    foreach layer [lsort -unique $layers] {
      dict incr by_layer $layer
      if {$bus} {
        dict incr bus_by_layer $layer
      }
    }
  }
}
set length [expr {($vertical ? $y1 - $y0 : $x1 - $x0) / double($dbu)}]
set tracks {}
set total_tracks 0
set tech [ord::get_db_tech]
for {set level_number [[$tech findLayer $min_layer] getRoutingLevel]} {$level_number <= [[$tech findLayer $max_layer] getRoutingLevel]} {incr level_number} {
  set layer [$tech findRoutingLayer $level_number]
  if {[$layer getDirection] eq ($vertical ? "HORIZONTAL" : "VERTICAL")} {
    set count [expr {int($length / ([$layer getPitch] / double($dbu)))}]
    lappend tracks "[$layer getName] $count"
    incr total_tracks $count
  }
}
puts $summary "congestion cut [lmap value $congestion_cut { format %.3f $value }]: [llength $crossing] nets cross [format %.1f $length] um with $total_tracks tracks ([join $tracks {, }])"
puts $summary "  crossing nets by layer: [join [lmap {layer count} [lsort -stride 2 $by_layer] {string cat "$layer $count"}] {, }]"
if {[llength $buses]} {
  puts $summary "  of these on block pins ([llength $buses] such nets in all): [join [lmap {layer count} [lsort -stride 2 $bus_by_layer] {string cat "$layer $count"}] {, }]"
}
close $summary
puts [read [set channel [open $build/${stage}_summary.txt]]]
close $channel
