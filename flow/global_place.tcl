source flow/setup.tcl
read_db $build/power.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

run_hooks route_layers
global_placement -timing_driven -routability_driven -density $place_density

check_constraints $build/global_place_check_setup.rpt
write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $build/global_place.v
