# Parasitics of a placed level estimated from its placement and written as SPEF, for flat timing before
# the level is routed: run by the router with PLACED_DB and SPEF_FILE set. The cells' Liberty gives the
# units in which the wire values of the platform are read.
source flow/platform.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
