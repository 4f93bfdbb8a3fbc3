set stage_corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
source flow/tex_l1_bank_clock.tcl
read_db $build/detail_place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# from here on the scan flops may be resized like any other cell
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# Clock wires are estimated on M5, where the tree is routed, not at the platform's average clock wire.
set_wire_rc -clock -layer $clock_layer

# The banks' clock pins come off the clock net. They get a branch of their own from the clock port below.
source flow/clock_levels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $memory_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend bank_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "bank clock pins taken off: [llength $bank_clocks]"

# The registers' trees are built by levels from the registers up (flow/clock_levels.tcl), as in the bank.
# Each memory's clock pin has a buffer of its own at the settings' level. The fill fan-out registers
# drive a bus that crosses the die to the farthest bank, while their own input paths from the fill pin
# register are short, so they have leaf buffers of their own that the balance brings early.
set memory_buffers {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]

  # a port buffer that the flow keeps at the pin stays, and the tree hangs from its output
  set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match port_buffer* [[[lindex $loads 0] getInst] getName]]} {
    set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set tree_net($clock) $port_net
  set sinks {}
  set gates {}
  set early {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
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
    } elseif {[lsearch -exact [lmap pattern $early_registers { string match $pattern [$inst getName] }] 1] >= 0} {
      lappend early [clock_load $iterm]
    } else {
      lappend sinks [list $iterm 1]
    }
  }
  if {[llength $early]} {
    set clock_level_now 1
    foreach load [clock_level $early [lindex $clock_fanouts 0] [lindex $clock_spans 0] [lindex $clock_masters 0] clock_early] {
      lappend sinks [list [lindex $load 0] 2]
    }
    puts "registers on leaf buffers of their own, to come early: [llength $early]"
  }
  set tree_top($clock) [lindex [build_clock_levels $sinks $gates $clock_fanouts $clock_spans $clock_masters clock_${clock}_level] 0]
}
foreach name $memory_buffers {
  lappend clock_level_nodes [list 1 $name]
}

# The ring clock's tree hangs from the buffer at its port.
clock_attach $tree_top(ring_clk) $tree_net(ring_clk)

proc center_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One trunk from the clock port feeds both sides. It runs north from the port, then east under the banks to
# their middle, where the last trunk buffer, the tap, drives the banks' branch and the register tree. The
# branch is two pair buffers at one height, each midway between two banks' clock pins. The register tree
# leaves the same tap behind a delay of the tree's own buffers, which makes up for the banks' insertion. Both
# sides share the trunk, so a path between a bank and the top sees the derate of the branch and the delay
# alone.
proc add_clock_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {driver loads name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

set port_net [[$block findBTerm clk] getNet]
set register_roots [list $tree_top(clk)]
lassign [center_of [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set pins [lsort -integer -index 1 [lmap iterm $bank_clocks { list $iterm {*}[center_of $iterm] }]]
set row [expr {round(0.27 * $dbu)}]
set branch_y [expr {[lindex $pins 0 2] - 2 * $row}]
set pairs {}
foreach {west east} $pins {
  set x [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
  set pair [add_clock_buffer clock_bank_pair_[llength $pairs] $bank_clock_buffer $x $branch_y]
  drive $pair [list [lindex $west 0] [lindex $east 0]] clock_bank_pair_[llength $pairs]_net
  lappend pairs [list $pair $x]
}
set middle_x [expr {([lindex $pairs 0 1] + [lindex $pairs 1 1]) / 2}]

# the tap midway between the pair buffers, which drives them and the register tree's root
set tap [add_clock_buffer clock_bank_tap $bank_clock_buffer $middle_x $branch_y]
drive $tap [concat [lmap entry $pairs { [lindex $entry 0] findITerm A }] $register_roots] clock_bank_tap_net

# the trunk from the port to the tap
set trunk_length [expr {(abs($branch_y - $port_y) + abs($middle_x - $port_x)) / double($dbu)}]
set repeaters [expr {int(ceil($trunk_length / $bank_repeater_distance)) - 1}]
set load [$tap findITerm A]
set bank_buffers [list $tap {*}[lmap entry $pairs { lindex $entry 0 }]]
for {set index $repeaters} {$index >= 0} {incr index -1} {
  set along [expr {$index * $trunk_length * $dbu / ($repeaters + 1)}]
  set rise [expr {abs($branch_y - $port_y)}]
  if {$along <= $rise} {
    set x [expr {$port_x + 2 * $row}]
    set y [expr {$port_y + $along}]
  } else {
    set x [expr {$port_x + 2 * $row + $along - $rise}]
    set y $branch_y
  }
  set name [expr {$index ? "clock_bank_trunk_$index" : "clock_bank_root"}]
  set repeater [add_clock_buffer $name $bank_clock_buffer $x $y]
  drive $repeater [list $load] ${name}_net
  set load [$repeater findITerm A]
  lappend bank_buffers $repeater
}
$load connect $port_net
puts "clock trunk: [llength $bank_buffers] buffers, [format %.1f $trunk_length] um with $repeaters repeaters to the tap; [llength $register_roots] register tree roots moved to the tap"

# The banks' registers must land on the mean of the top's, with the branch's nets on the upper layers on
# which they are routed. The repairs keep the branch, the delay chain and the memory buffers as built.
set_net_routing -layers $bank_clock_layers [get_nets clock_bank_*]

# The register trees' upper nets run at twice the width, as in the bank. The trunk and the branch keep the
# normal width on M6 and M7: at twice the width the detailed router wrote 1,200 um of them at the normal
# width near the pins, and the banks came 20 ps later on the routed wires than on the global routes.
set wide_nets {}
foreach node $clock_level_nodes {
  lassign $node level name
  if {$level >= $clock_wide_level} {
    lappend wide_nets ${name}_net
  }
}
widen_clock_nets $wide_nets

# The new cells are legalized first, since the gates that drive alike spread registers land on one spot.
detailed_placement

# Sizes balance the registers' tree at the slow and the fast corner together. The memories and the fill
# fan-out registers come early by their leads: the memories ask 50 ps of hold at their write pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_leads [list clock_memory_* $memory_clock_lead drivers clock_early_* $early_register_lead mean]
balance_clock_levels clk $clock_buffer_sizes $clock_gate_sizes $register_leads
balance_clock_levels clk $clock_buffer_sizes $clock_gate_sizes $register_leads 2 12
foreach name $memory_buffers {
  set_dont_touch [get_cells $name]
}

set insertion [read_bank_insertion $build/bank_insertion.txt]
balance_bank_clocks $insertion {estimate_parasitics -placement}

# Port budgets follow the tree: the constraints are read again with the tree standing, so that each
# port delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build/clock_tree_clock.rpt
report_bank_clocks $build/clock_tree_clock.rpt $insertion

# The banks' input pins carry their own wires, tens of fF on a bus that reaches all four, which placement
# did not see in the placed views: slew and load come first, then setup. Hold is repaired on the global
# routes, since the tree's estimated wires read it worse than routed.
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_tree $build/clock_tree_clock.rpt
set offsets [report_bank_clocks $build/clock_tree_clock.rpt $insertion]
report_worst_slack -max
report_worst_slack -min
report_corner_slacks $build/clock_tree_clock.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build/clock_tree_hold.rpt

# No unconstrained endpoint, unclocked register or loop, as check_constraints asks, but for inputs that
# synthesis left without a load: once the port delays have a reference pin, the timer lists those as
# unconstrained endpoints.
check_setup -verbose > $build/clock_tree_check_setup.rpt
set faults {}
set listing 0
foreach line [split [read [set channel [open $build/clock_tree_check_setup.rpt]]] \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} {
      lappend faults "unconstrained endpoint $name"
    }
  } elseif {[regexp {^Warning: } $line]} {
    set listing 0
    lappend faults $line
  }
}
close $channel
if {[llength $faults]} {
  error "check_setup (see $build/clock_tree_check_setup.rpt):\n[join $faults \n]"
}


write_db $build/clock_tree.odb
write_def $build/clock_tree.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $build/clock_tree.v
