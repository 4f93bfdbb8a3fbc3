# hardened banks, read by their abstract and timing views
set blocks {tex_bank}

# bank outline, taken from the bank's own settings
set bank_settings [interp create]
$bank_settings eval {source flow/tex_bank.tcl}
set bank_width [$bank_settings eval {set die_width}]
set bank_height [$bank_settings eval {set die_height}]
interp delete $bank_settings

# Outline. The banks stand in one row with channels between them, the die is 1.3 times as wide as tall, and
# the strip of top logic along the south edge takes the height that the banks leave. Widths snap to two
# sites and three M3 tracks, so that the banks' pins stay on the top's tracks, and heights to whole rows,
# the strip to whole rows and M4 tracks as well.
set bank_count 4
set channel_width 10.0
set edge_margin 8.0
set aspect_ratio 1.3
set x_grid 0.108
set y_grid 0.27
proc snap {value grid} {
  format %.3f [expr {round($value / $grid) * $grid}]
}
set die_width [snap [expr {$bank_count * $bank_width + ($bank_count - 1) * $channel_width + 2 * $edge_margin}] $x_grid]
set die_height [snap [expr {$die_width / $aspect_ratio}] $y_grid]
set strip_grid 2.16
set strip_height [snap [expr {$die_height - $bank_height - $edge_margin}] $strip_grid]
set bank_pitch [snap [expr {$bank_width + $channel_width}] $x_grid]
set bank_west [snap [expr {($die_width - $bank_count * $bank_width - ($bank_count - 1) * ($bank_pitch - $bank_width)) / 2}] $x_grid]

# core margins, so that the rails end inside the die
set core_margin_x 0.216
set core_margin_y 0.54

# routing and supplies
set min_layer M2
set max_layer M7
set supply_layer M9
set bus_layers M4-M7

# keep-outs around the banks and memories, and a half-density strip beside the memory pins
set block_halo 1.0
set macro_halo 1.0
set pin_keepout 3.0
set pin_keepout_density 50

# The memories sit at the west end of the strip, pins east toward the front end, clear of the buses that
# cross the center. The ring node keeps the strip west of them, and a channel between them gives the western
# one's pins room.
set memory_west 20.0
set memory_channel 6.0

# placement, with setup repair after legalization for the long paths between the banks and the strip
set place_density 0.60
set repair_setup 1

# Scan: chains 0 to 23 run through the banks, six each; 24 to 30 hold the top's clk flops and 31 the
# ring_clk flops, at most 1,500 each. No chain ends on a bit synchronizer's first stage.
set scan_chains {{clk 7 24} {ring_clk 1 31}}
set scan_chain_limit 1500
set scan_chain_end_exclude {*_sync.stage1*}
set scan_block_chains {{u_bank0 6 0} {u_bank1 6 6} {u_bank2 6 12} {u_bank3 6 18}}
set scan_band 1.62
set scan_enable_fanout 24

# Clock trees by levels on M5, as in the bank (doc/spec.rst, Clocking). The ring clock's tree is built the
# same way from its own port.
set clock_layer M5
set clock_fanouts {20 8 8 8}
set clock_spans {24 60 150 400}
set clock_masters {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_memory_buffer BUFx12_ASAP7_75t_SL
set clock_gate_cell ICGx8DC_ASAP7_75t_SL
set clock_wide_level 4
set clock_buffer_sizes {}
foreach size {4 6f 8 10 12 16f 24} {
  lappend clock_buffer_sizes BUFx${size}_ASAP7_75t_SL
}
set clock_gate_sizes {}
foreach size {3 4 5 6p67DC 8DC} {
  lappend clock_gate_sizes ICGx${size}_ASAP7_75t_SL
}
set memory_clock_pins {clk}
set clock_memory_level 3
set memory_clock_lead {slow 35 fast 25}

# The banks' clock pins are driven early by the banks' own insertion delay, from a tap at the end of the
# trunk that also feeds the register tree, so the reports list them apart from the registers, like the
# memories. The register tree's delay behind the tap is made of the tree's own buffers, which scale between
# the corners as the banks' trees do. The bound holds at SS and FF alike.
lappend macro_names tex_bank
# The pair buffers may also take LVT and RVT cells, which slow down between FF and SS more than SLVT cells
# and wires do. The banks' side has more wire than the register tree, and with SLVT cells alone the banks
# came 20 ps later against the top's registers at FF than at SS, twice the bound's room.
set bank_clock_buffer BUFx24_ASAP7_75t_SL
set bank_clock_sizes {}
foreach flavor {SL L R} {
  foreach size {8 10 12 12f 16f 24} {
    lappend bank_clock_sizes BUFx${size}_ASAP7_75t_$flavor
  }
}
set bank_repeater_distance 100
set bank_clock_layers M6-M7
set bank_delay_buffer BUFx12_ASAP7_75t_SL
# With the delay buffers beside the tap, the top's registers scaled from SS to FF by 0.645 and the banks' by
# 0.70, since the banks' side has more of its delay in wire, and the two corners' offsets lay 23 ps apart
# against a bound of 10 ps either way.
set bank_delay_spacing 30
# No delay buffer smaller than BUFx6f: a BUFx2 or BUFx4 on the chain's wire was slew-bound and fell from SS to
# FF to 0.5 or 0.6 of its delay where the banks' side fell to 0.7, and the banks came 17 to 20 ps apart
# between the corners.
set bank_delay_sizes {}
foreach size {6f 8 10 12 16f} {
  lappend bank_delay_sizes BUFx${size}_ASAP7_75t_SL
}
# The balance tries eight delay sizes, so that a new buffer and the chains' heads tune the banks in steps of a
# few ps (runs/010). On the routed wires the banks landed up to 10 ps later against the top's registers than
# on the global routes, so the eco stage sizes the bank clock branch once more on the extracted wires, aiming
# at the mean itself.
set eco_bank_clock_tune 1
# The bound holds on the global routes and on the extracted wires of the final stage. On the tree's estimated
# wires the two corners read up to 20 ps apart, so the clock tree stage balances without a bound. Extraction
# put the banks 2 to 10 ps later against the top's registers than the global routes had, so those stages aim
# the banks 6 ps early and the final stage holds them to the bound around the mean itself.
set bank_clock_tolerance 10
set bank_clock_aim -6

# The fill bus to the farthest bank missed setup at SS by 5 ps with its registers on the mean, and by 1 ps
# with the data registers 17 ps early. Their own input paths from the fill pin register have some 600 ps in
# hand, and hold at the banks' fill pins 70 ps at FF. Their leaf buffers lead the registers' mean by this much.
set early_registers {u_fill.bank_fill_*}
set early_register_lead {slow 35 fast 25}
set setup_margin 10
# The sign-off's extraction at FF read hold on the banks' texel buses 6 ps worse than the flow's.
set hold_margin 10
# Hold is repaired once, on the routed wires of the eco stage. Repaired on the global routes, with the
# router's own padding for coupling, it took 670 buffers in the bank, of which the eco took 460 out again on
# the routed wires and then put some back (runs/012).
set hold_on_routes 1
# The eco's hold repair times the nets on their global routes: on the extracted wires, where the nets that it
# makes have no wire, the base top took 4,077 hold buffers, and 2,866 on the global routes. The bank keeps the
# extracted wires, where its short nets took 469 against 543, and the final bank's global routes left a hold
# miss of 5 ps on the routed wires.
set eco_hold_on_global_routes 1
# Setup slack that the routed eco aims for with threshold swaps alone, and that its hold repair keeps on the
# paths that it lengthens. Once the repair kept no time in hand beyond the hold margin, it took a working
# build's top from +11.7 to +4.3 ps of setup with an HB2xp67 on the miss_ready input's path, against the
# sign-off's +17.7 ps of release 1.0 (runs/012).
set eco_setup_margin 25
set eco_hold_setup_margin 25
# In the final revision the fill bus into the farthest bank missed by 13 ps on the routed wires, through
# three BUFx3 on 35 fF each, which only a larger size mends. The bank's eco sizes nothing, since the
# router's timer reads its output ports some 30 ps worse than the sign-off.
set eco_size_up 1
set eco_swap_internal 1
set eco_recover_power 0
set eco_hold_keep 30
# longest span of a hold buffer's two nets, in um, that the eco takes out
set eco_hold_span 40

# routing, with the clock on M4 and above
set clock_min_layer M4
set route_adjustment 0.25
set fill_cells {}
foreach flavor {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavor
  }
}

# South pins by interface, each in its neighbor's bit order (the port list, every bus from bit 0) from west
# to east. The return pins are centered on the die, the request pins lie west of them, miss and fill east.
set request_pins {req_valid req_ready req_u req_v req_layer req_face req_mip req_desc req_mask req_tag}
set return_pins {ret_valid ret_ready ret_texel ret_tag}
set miss_fill_pins {miss_valid miss_ready miss_addr miss_id miss_desc fill_valid fill_id fill_beat fill_data fill_credit}
set south_layer M3
set south_pitch 0.324

# west pins beside the ring node, from the south end up
set west_pins {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in scan_out ring_in_valid ring_in_kind ring_in_addr ring_in_data ring_out_valid ring_out_kind ring_out_addr ring_out_data}
set west_layer M4
set west_pitch 0.24
set west_first 2.0

# Power: rails, M5 straps in the strip, M6 and M7 straps over everything, joined to the banks' M5 pins, and
# wide M8 and M9 straps that carry power alone. The strip's rails are fed every 2.7 um, as in the bank,
# since at 5.4 um the first sign-off read up to 35 mV in the strip and little over the banks. The M7, M8 and
# M9 straps stand twice as dense, so the bumps' current spreads before it reaches the strip. M8 and M9 carry
# power alone, so they stand at 6.25 um: at 12.5 um the south-west corner of the strip, 40 um below the first
# row of VSS bumps, dropped 2.2% on VSS. Every bump still lands on a strap of its rail.
set tap_distance 25
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.5}
# The static analysis feeds each bank's current into its M5 supply pins at three points of each strap, the
# two ends and the middle, and at 10.8 um the nearest M6 strap lay up to 7 um along the thin M5 pin from
# them, which alone cost up to 10 mV over the banks. At 5.4 um from this offset a strap of each rail runs
# within 0.7 um of every such point, and at 0.544 um wide its vias to the pins have four cuts.
set strap_m6 {width 0.544 spacing 0.128 pitch 5.4 offset 5.24}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 4.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 6.25 offset 6.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 6.25 offset 6.0}
# Over the two 128x64 memories the M5 straps stand wider and four times as dense as the strip's, since the
# static analysis puts a memory's whole current into one node of one M4 pin, and the path from that node to
# the nearest M5 straps carried a quarter of the strip's drop.
set memory_strap_m5 {width 0.216 spacing 0.072 pitch 1.35 offset 0.3}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# reports: interfaces, the bank pins of the miss path, and the cut across the strip at the die's center
set report_interfaces {req_ ret_ miss_ fill_ ring_}
set report_pins {u_bank*/miss_*}
set congestion_cut [list [expr {$die_width / 2}] 0 [expr {$die_width / 2}] $strip_height]

# the long buses between the banks and the strip's logic, kept on M6 and M7 where the router allows it
set bus_pins {u_bank*/texel_data* u_bank*/fill_* u_bank*/lookup_* u_bank*/miss_*}
