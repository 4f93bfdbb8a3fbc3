source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_constraints $sdc_file
check_constraints $build/floorplan_check_setup.rpt

# outline and rows
set site asap7sc7p5t
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal ${min_layer}-${max_layer}

write_db $build/floorplan.odb
