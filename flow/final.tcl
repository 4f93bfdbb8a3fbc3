set stage_corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
source flow/supply_checks.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# every cell on its supplies and the grid whole, then the database, DEF and netlist before extraction,
# which drops the router's patches
check_placement -verbose
check_supplies $build
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_L] $fill_cells] $build/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_tree $build/final_clock.rpt
set channel [open $build/final_summary.txt w]
foreach side {max min} {
  foreach kind {report_worst_slack report_tns} {
    with_output_to_variable text {
      $kind -$side -digits 1
    }
    puts $channel "$kind -$side [string trim $text]"
    puts "$kind -$side [string trim $text]"
  }
}

# cells without taps and fill, utilization as cell area over the core less the macros, SLVT share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set hold_buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    incr slvt [string match *_SL [$master getName]]
    incr hold_buffers [string match hold* [$inst getName]]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
foreach line [list \
  "cells $cells, of them $hold_buffers hold buffers" \
  [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f %%" $cell_area $macro_area [expr {100 * $cell_area / ($core_area - $macro_area)}]] \
  [format "slvt %.1f %% of cells" [expr {100.0 * $slvt / $cells}]]] {
  puts $channel $line
  puts $line
}
close $channel
report_checks -path_delay max -group_path_count 20 -format end > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/final_hold.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $build/final_setup.rpt
# slew, load and fan-out with scan_en free, so that the scan enable tree is read as well
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
