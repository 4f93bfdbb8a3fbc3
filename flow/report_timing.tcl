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

# nets through the mouth of the center channel, from the global routes
global_route -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt
set data_width 16.72
set mouth_y [expr {round($south_height * $dbu)}]
set mouth_x0 [expr {round(($data_width + $macro_halo) * $dbu)}]
set mouth_x1 [expr {round(($die_width - $data_width - $macro_halo) * $dbu)}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] < $mouth_y && [$box yMax] > $mouth_y && [$box xMax] > $mouth_x0 && [$box xMin] < $mouth_x1} {
      incr crossing
      break
    }
  }
}
set width [expr {($mouth_x1 - $mouth_x0) / double($dbu)}]
set tracks [expr {int($width / 0.036) + int($width / 0.048)}]
puts $summary "channel mouth: $crossing nets cross [format %.1f $width] um with $tracks vertical tracks on M3 and M5"
close $summary
puts [read [set channel [open $build/${stage}_summary.txt]]]
close $channel
