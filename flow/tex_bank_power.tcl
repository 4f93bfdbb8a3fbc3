source flow/setup.tcl
read_db $build/macros.odb
set block [ord::get_db_block]

# rows cut around the macros, then taps and row-end cells
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on the supply layer, which are the bank's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list M1 M2]
add_pdn_connect -grid core -layers [list M2 $supply_layer]

# memories join the straps through their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers [list M4 $supply_layer]

pdngen

# every supply pin on its net, and every net one connected grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins are open, first [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/power_$net.rpt
}

# every memory joined to both straps through vias onto its M4 supply pins
set joined {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend joined [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach via $joined {
      lassign $via name x0 y0 x1 y1
      if {$name eq $net && $x0 >= [$outline xMin] && $x1 <= [$outline xMax] && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
        incr vias
      }
    }
    if {!$vias} {
      lappend open [$inst getName]/$net
    }
  }
}
if {[llength $open]} {
  error "[llength $open] memory supply pins do not reach the straps, first [lrange $open 0 4]"
}

write_db $build/power.odb
