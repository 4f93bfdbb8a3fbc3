source flow/setup.tcl
source flow/supply_checks.tcl
read_db $build/scan.odb

# the scan flops join the supply nets, and the base's grid is checked as the base's power stage checks it
global_connect
check_supplies $build

write_db $build/power.odb
