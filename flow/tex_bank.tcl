# Outline, fixed at RTL freeze. The height holds two data memories and the south strip. The width puts the
# base revision's placed cells (4,677 um2 with 13 miss entries) at 51 % of the core less the memories, so
# that the final revision's 8 % more cells stay within 55 %.
set die_width 75.6
set die_height 205.74

# no hardened blocks inside
set blocks {}

# core margins, so that the rails end inside the die
set core_margin_x 0.216
set core_margin_y 0.54

# south strip under the two 84 um rows of data memories
set south_height [expr {$die_height - $core_margin_y - 2 * 84.0}]

# routing and supplies
set min_layer M2
set max_layer M5
set pin_layer M3
set supply_layer M5

# macro halo, and a half-density strip on each pin side
set macro_halo 1.0
set pin_keepout 3.0
set pin_keepout_density 50

# placement; the bank meets its budgets with design repair alone
set place_density 0.60
set repair_setup 0

# south pins, west to east in the order of the interface
set pin_order {
  clk rst_n scan_en test_mode scan_in scan_out
  lookup_valid lookup_block lookup_inval lookup_set lookup_tag lookup_size lookup_mask lookup_offset lookup_desc
  lookup_credit adv_ready adv_pop texel_data
  miss_valid miss_ready miss_set miss_tag miss_entry miss_desc
  fill_valid fill_entry fill_beat fill_data
}

# power straps on the supply layer, over the whole bank
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5
set tap_distance 25

# reports: interfaces, and the mouth of the center channel between the data memory columns
set data_memory_width 16.72
set report_interfaces {lookup_ adv_ texel_ miss_ fill_}
set report_pins {}
set congestion_cut [list [expr {$data_memory_width + $macro_halo}] $south_height \
  [expr {$die_width - $data_memory_width - $macro_halo}] $south_height]
set bus_pins {}
