set stage_corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
read_db $build/clock_tree.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
unset_dont_use $hold_cells

# Layers, and the share of each layer's tracks that the global router keeps back for the detailed
# router's vias and pin access. The clock stays on the upper layers.
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${clock_min_layer}-${max_layer}
set_global_routing_layer_adjustment ${min_layer}-${max_layer} $route_adjustment
run_hooks route_layers

# Any overflow stops the stage here, with the congested cells in the report, before detailed routing.
global_route -congestion_report_file $build/global_route_congestion.rpt -verbose

# repair on the global routes, then the routes of the cells that moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {!$hold_on_routes} {
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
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
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/global_route.odb
write_guides $build/global_route.guide
