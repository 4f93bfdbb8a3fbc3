set stage_corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
read_db $build/detail_place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# from here on the scan flops may be resized like any other cell
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# Clock wires are estimated on M5, where the tree is routed, not at the platform's average clock wire.
set_wire_rc -clock -layer $clock_layer

# The tree is built by levels from the registers up (flow/clock_levels.tcl). Each memory's clock pin has a
# buffer of its own in place of a leaf buffer, and the clock gates move to the middle of what they drive. A
# root buffer at the clock pin drives the top level.
source flow/clock_levels.tcl
set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_net [$port getNet]
set sinks {}
set gates {}
set memory_buffers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lassign [clock_load $iterm] pin x y
    set buffer [clock_buffer clock_memory_[expr {[llength $memory_buffers] + 1}] $clock_memory_buffer $x $y]
    clock_attach $iterm [[$buffer findITerm Y] getNet]
    lappend memory_buffers [$buffer getName]
    lappend sinks [list [$buffer findITerm A] $clock_memory_level]
  } else {
    lappend sinks [list $iterm 1]
  }
}
set top [build_clock_levels $sinks $gates $clock_fanouts $clock_spans $clock_masters clock_level]
foreach name $memory_buffers {
  lappend clock_level_nodes [list 1 $name]
}
set box [$port getBBox]
set root [clock_buffer clock_root $clock_root_buffer [expr {([$box xMin] + [$box xMax]) / 2}] \
  [expr {[$box yMax] + round($clock_root_offset * [$block getDbUnitsPerMicron])}]]
clock_attach [lindex $top 0] [[$root findITerm Y] getNet]
[$root findITerm A] connect $port_net

# The root's net and the nets of the upper levels run across the bank at twice the width.
set wide_nets [list clock_root_net]
foreach node $clock_level_nodes {
  lassign $node level name
  if {$level >= $clock_wide_level} {
    lappend wide_nets ${name}_net
  }
}
widen_clock_nets $wide_nets

# The new cells are legalized first, since the gates that drive alike spread registers land on one spot.
detailed_placement

# Sizes balance the tree at the slow and the fast corner together, with the nodes that the settings name
# early by their leads. The memories ask 50 ps of hold at their write pins, which the line buffers reach
# from a few microns away.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_levels clk $clock_buffer_sizes $clock_gate_sizes $clock_leads

# A second pass over the gates and the levels above the leaves samples more registers under each node: the
# line buffers' gates each spread their registers over the whole center channel, and four samples left
# them up to 35 ps apart at FF.
balance_clock_levels clk $clock_buffer_sizes $clock_gate_sizes $clock_leads 2 12
foreach inst [$block getInsts] {
  if {[regexp {^clock_(level|memory|root)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "clock tree: [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^clock_(level|memory|root)}]] buffers, [llength $gates] gates"

# Port budgets follow the tree: the constraints are read again with the tree standing, so that each
# port delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build/clock_tree_clock.rpt

# Setup only. Hold is repaired on the global routes: on the wires estimated here it read about 40 ps
# worse than routed at the data memories' write pins, half on the long wires from the line buffers and
# half on the memory clock branches, and 2,000 buffers went onto paths that did not need them.
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_tree $build/clock_tree_clock.rpt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $build/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build/clock_tree_hold.rpt
check_constraints $build/clock_tree_check_setup.rpt

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $build/clock_tree.v
