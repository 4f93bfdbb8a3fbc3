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

# Memories stacked in a column stand a little apart, since the router cannot reach a pin at the top
# corner of one that abuts the next.
set memory_gap 0.96

# south strip under the two 84 um rows of data memories
set south_height [expr {$die_height - $core_margin_y - 2 * 84.0 - $memory_gap}]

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

# scan: chains by clock (clock, number of chains, first scan port), at most 1,500 flops each; the bank
# has no synchronizer, so no chain end is barred
set scan_chains {{clk 6 0}}
set scan_chain_limit 1500
set scan_chain_end_exclude {}
set scan_block_chains {}
set scan_band 1.62
set scan_enable_fanout 24

# Clock tree by levels on M5 (doc/spec.rst, Clocking): leaf buffers of at most 20 registers within 24 um,
# then three levels of at most 8 loads, in SLVT, which is 15 % faster than LVT at SS for a few hundred cells.
set clock_layer M5
set clock_fanouts {20 8 8 8}
set clock_spans {24 60 150 400}
set clock_masters {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_root_offset 3.0
set clock_memory_buffer BUFx12_ASAP7_75t_SL
set clock_gate_cell ICGx8DC_ASAP7_75t_SL
# Nets from this level up run at twice the width. The root's 135 um to the bank's middle and the next level's
# 100 um made most of the bank's wire delay, which the corners do not scale as they scale the cells, and the
# banks then came 20 ps later at FF than at SS against the top's registers.
set clock_wide_level 4
set clock_buffer_sizes {}
foreach size {4 6f 8 10 12 16f 24} {
  lappend clock_buffer_sizes BUFx${size}_ASAP7_75t_SL
}
set clock_gate_sizes {}
foreach size {3 4 5 6p67DC 8DC} {
  lappend clock_gate_sizes ICGx${size}_ASAP7_75t_SL
}
set memory_clock_pins {clk wclk rclk}
# The memories' buffers hang one level above the leaf buffers, and their clocks lead the registers that write
# them by this much, in ps.
set clock_memory_level 3
set memory_clock_lead {slow 35 fast 25}
set clock_leads [list clock_memory_* $memory_clock_lead drivers]

# Repair margins, in ps: the setup margin covers the step from estimated to extracted wires, the hold
# margin the few ps that flat timing of the top finds worse inside a bank. Since the repair keeps no time in
# hand beyond the margin (flow/eco.tcl), the worst ends sit at the margin itself, and the margin is the
# sign-off's hold slack of the bank; 5 ps left the final bank at +5.2, under release 1.0's +5.6.
set setup_margin 10
set hold_margin 8
# Hold is repaired once, on the routed wires of the eco stage. Repaired on the global routes, with the
# router's own padding for coupling, it took 670 buffers in the bank, of which the eco took 460 out again on
# the routed wires and then put some back (runs/012).
set hold_on_routes 1
# Setup slack that the routed eco aims for with threshold swaps. The router reads port paths about 30 ps
# worse than the sign-off, so the aim is past that.
set eco_setup_margin 30
# The final revision's bank has a path from the head slot to select_word that the swap repair reaches only
# with the output ports left out, so its eco stage swaps once more on the internal paths; the base's bank is
# closed without that pass. A power recovery within the setup margin saved 0.06 mW of the final bank's
# 48.97 and slowed its fill inputs, which cost the top's fill bus 27 ps (runs/010), so neither revision
# recovers power.
set final_revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"}]
set eco_swap_internal $final_revision
set eco_recover_power 0
# hold slack that a hold buffer's output must keep before the eco takes the buffer out
set eco_hold_keep 30
# longest span of a hold buffer's two nets, in um, that the eco takes out
set eco_hold_span 40

# routing: the clock on M4 and M5, a quarter of each layer's tracks kept for the detailed router
set clock_min_layer M4
set route_adjustment 0.25
set fill_cells {}
foreach flavor {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavor
  }
}

# Power straps on the supply layer, over the whole bank. At a 5.4 um pitch the static drop reached 0.83 %
# against the bank's 0.5 % share, most of it along the M1 and M2 rails between straps.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 1.5
set tap_distance 25

# reports: interfaces, and the mouth of the center channel between the data memory columns
set data_memory_width 16.72
set report_interfaces {lookup_ adv_ texel_ miss_ fill_}
set report_pins {}
set congestion_cut [list [expr {$data_memory_width + $macro_halo}] $south_height \
  [expr {$die_width - $data_memory_width - $macro_halo}] $south_height]
set bus_pins {}
