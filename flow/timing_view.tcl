source flow/setup.tcl
read_db $build/detail_place.odb

# The view of one corner is timed from the functional constraints without the port driving cells, which
# would otherwise be counted into every arc of the view.
set source_sdc [read [set channel [open $sdc_file]]]
close $channel
set view_sdc $build/${level}_${corner}_view.sdc
set channel [open $view_sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $source_sdc {}]
close $channel
read_constraints $view_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
