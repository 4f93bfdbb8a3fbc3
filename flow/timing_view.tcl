source flow/setup.tcl
set view_stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
read_db $build/$view_stage.odb

# the view goes beside the database unless VIEW_FILE names another place
set view_file $build/${level}_$corner.lib
if {[info exists ::env(VIEW_FILE)]} {
  set view_file $::env(VIEW_FILE)
}

# The view of one corner is timed from the functional constraints without the port driving cells, which
# would otherwise be counted into every arc of the view.
set source_sdc [read [set channel [open $sdc_file]]]
close $channel
set view_sdc [file rootname $view_file]_view.sdc
set channel [open $view_sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $source_sdc {}]
close $channel

# A routed level is timed on extracted wires with its tree, so that each arc carries the clock's insertion
# delay; a placed one on estimated wires with an ideal clock.
if {$view_stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $view_sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  read_constraints $view_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $view_file
