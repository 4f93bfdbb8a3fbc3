source flow/setup.tcl
read_db $build/global_route.odb
read_guides $build/global_route.guide
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${clock_min_layer}-${max_layer}

detailed_route -output_drc $build/detail_route_drc.rpt -verbose 1

# the stage fails on any violation that the router leaves
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations (see $build/detail_route_drc.rpt)"
}
write_db $build/detail_route.odb
