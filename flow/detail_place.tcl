source flow/setup.tcl
read_db $build/scan_chains.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Every signal port meets a buffer or an inverter of its own, which the sign-off asks for; synthesis
# left a few inputs on logic and fanout. The clock gets its tree and scan_en its own buffer tree.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en}} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)x} [$master getName]] || [llength [$net getITerms]] > 1} {
      lappend others $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $others]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "port buffers added: $port_buffers"

# setup repair after the tree removes buffers it finds on a path, these too, so they are kept fixed
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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
global_connect
check_placement -verbose

write_db $build/detail_place.odb
write_def $build/detail_place.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $build/detail_place.v
