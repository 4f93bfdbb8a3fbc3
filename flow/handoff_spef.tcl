source flow/setup.tcl
read_db $build/final.odb

# The platform's extraction rules hold one model and name no corner, so a single extraction serves the
# slow, typical and fast corners alike. A model is chosen by its index. Rules with more than one would need
# a SPEF and a corner name for each, so they stop the hand-off rather than leave all but one unused.
set rules $platform_dir/rcx_patterns.rules
set channel [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+\s*$} [read $channel]]
close $channel
if {$models != 1} {
  error "$rules holds $models extraction models, where the hand-off writes the SPEF of exactly one"
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
