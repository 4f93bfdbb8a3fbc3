source flow/setup.tcl
read_db $build/global_place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# slew, capacitance and fanout repair on the placed wires, then legal sites
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on the legal placement, for levels whose settings ask for it
if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}

optimize_mirroring
check_placement -verbose

write_db $build/detail_place.odb
write_def $build/detail_place.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $build/detail_place.v
