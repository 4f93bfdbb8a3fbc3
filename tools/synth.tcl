# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES...
lassign $argv top out sdc
set sources [lrange $argv 3 end]
source flow/platform.tcl
file mkdir $out
set_thread_count 4

# slow corner, LVT first since the first library gives the units; memories last
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lefs
set_dont_use $dont_use_cells

# the hardened bank enters the top as a black box from its own slow view, the final revision's where
# BANK_LIB names it
set bank_lib build/tex_bank/tex_bank_slow.lib
if {[info exists ::env(BANK_LIB)]} {
  set bank_lib $::env(BANK_LIB)
}
if {$top eq "tex_l1"} {
  read_liberty $bank_lib
  read_rtl -blackbox tex_bank
}

# registers pair by name with the source, which the rtl check and eqcheck need
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# the clock gate cells stay, also where their enable is constant
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v
