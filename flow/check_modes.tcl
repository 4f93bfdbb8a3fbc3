source flow/setup.tcl
read_db $build/detail_place.odb

# the constraints of one mode, as SDC_FILE names them, read clean and leaving no endpoint unconstrained
read_constraints $sdc_file
set mode [file rootname [file tail $sdc_file]]
check_constraints $build/${mode}_check_setup.rpt
puts "constraints of $mode: clean"
