set stage_corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
source flow/tex_l1_bank_clock.tcl
read_db $build/clock_tree.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The banks are balanced on estimates from the global routes, which foretell the final extraction only
# once they know its rules. On the plain layer values, extraction brought the register tree some 20 ps
# further forward than the branch, and the banks' registers ended 27 ps late.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
unset_dont_use $hold_cells

# Detailed routing took about 11 ps from the fill bus's paths to the far banks after a repair at 10 ps of
# margin, so the repair on the global routes aims further.
set setup_margin 25

# Layers, and the share of each layer's tracks that the global router keeps back for the detailed
# router's vias and pin access. The clock stays on the upper layers, the banks' branch on the thickest.
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${clock_min_layer}-${max_layer}
set_global_routing_layer_adjustment ${min_layer}-${max_layer} $route_adjustment
run_hooks route_layers
set_net_routing -layers $bank_clock_layers [get_nets clock_bank_*]

# Any overflow stops the stage here, with the congested cells in the report, before detailed routing.
# The route is blind to timing: routed by slack, the branch's long nets took other layers from one run to
# the next, as the timings that happened to be fresh changed, and the banks moved by 10 ps and more.
global_route -congestion_report_file $build/global_route_congestion.rpt -critical_nets_percentage 0 -verbose

# repair on the global routes, then the routes of the cells that moved
estimate_parasitics -global_routing
global_route -start_incremental
# The flow's extraction reads slews a little under the sign-off's, which found two pins 4 ps over the
# 320 ps limit of the banks' pins, so the repair keeps 5% of each limit in hand.
repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_margin
if {!$hold_on_routes} {
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}
run_hooks route_layers
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt
check_placement -verbose

# The banks are balanced again on the routed branch, whose wires the placement's estimate prices only
# roughly, and routes of their own replace the estimate after every change. Setup and hold are repaired
# again where the shift moved an edge, on the routes of the legalized cells: detailed placement drops the
# estimate of the global routes for that of the placement.
set insertion [read_bank_insertion $build/bank_insertion.txt]
global_route -start_incremental
balance_bank_clocks $insertion {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {!$hold_on_routes} {
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}

# Every signal port meets a buffer of its own, which the sign-off asks for. Repair can leave an input on
# logic, and an output driven by a gate (ret_valid leaves an AND), so the ports are looked at again here
# and the buffers added are kept fixed like those of detailed placement.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk scan_en}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)x} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "port buffers added after repair: $port_buffers"

# The buses' new segments take the buses' layers before they are routed, and setup is repaired once more
# with the port buffers in place. This repair keeps the logic as it is: a cone that it rebuilt left an
# inverter driving 140 um with no design repair after it, and design repair there buffered the fill bus for
# slew alone and lost 180 ps on it.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
run_hooks route_layers
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt
check_placement -verbose

# The repairs' last incremental routes can move the branch's wires, so the banks are balanced once more on
# the routes as they now stand.
global_route -start_incremental
balance_bank_clocks $insertion {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt
check_placement -verbose

# Fill goes in before detailed routing, so that the router sees its shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree $build/global_route_clock.rpt
set offsets [report_bank_clocks $build/global_route_clock.rpt $insertion]
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks $build/global_route_clock.rpt

check_bank_offsets $offsets $bank_clock_aim $bank_clock_tolerance

write_db $build/global_route.odb
write_guides $build/global_route.guide
