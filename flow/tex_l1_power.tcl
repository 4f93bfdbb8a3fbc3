source flow/setup.tcl
read_db $build/macros.odb
set block [ord::get_db_block]

# rows cut around the banks and memories, then taps and row-end cells
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/macro_place.tcl
move_taps_out_of_keepouts

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps for the strip, M6 and M7 straps over the whole die, and the wide M8 and M9
# straps, which are the top's supply pins. The M6-M7 and M8-M9 vias are spaced out to keep their cuts apart.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# the banks' M5 straps, which are their supply pins, join the M6 straps above them
set block_halo_list [list $block_halo $block_halo $block_halo $block_halo]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $blocks -halo $block_halo_list
add_pdn_connect -grid banks -layers {M5 M6}

# the memories' M4 supply pins meet dense M5 straps of their own, which join the strip's M6 straps
set macro_halo_list [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo_list
dict with memory_strap_m5 {
  add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

source flow/supply_checks.tcl
check_supplies $build

write_db $build/power.odb
