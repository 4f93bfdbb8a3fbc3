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

# The memories' and the banks' clock pins come off the clock net before the tree is built. The memories go
# on the register tree afterwards, the banks on a branch of their own from the clock port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_clocks {}
set bank_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $memory_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] in $blocks} {
      lappend bank_clocks $iterm
    } else {
      lappend memory_clocks [list $iterm [$iterm getNet]]
    }
    $iterm disconnect
  }
}
puts "clock pins taken off: [llength $memory_clocks] memories, [llength $bank_clocks] banks"

# The fill fan-out registers drive a bus that crosses the die to the farthest bank, while their own input
# paths from the fill pin register are short, so the tree clocks them early by the settings' amount.
set early_pins [get_pins -of_objects [get_cells $early_registers] -filter "lib_pin_name == CLK"]
set_clock_latency -$early_register_advance $early_pins
puts "registers clocked $early_register_advance ps early: [llength $early_pins]"

clock_tree_synthesis -latency_as_skew -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Each memory clock pin gets a buffer of its own at the pin, fed from the net of the register tree whose
# arrival brings the memory nearest the registers' mean at the slow corner. Only buffers are followed from
# the clock port, never a clock gate, since the memories run on the free clock.
proc center_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_of [top_register_arrivals slow clk]]
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend tree_nets [list $output $inst]
      lappend pending $output
    }
  }
}
set tree_arrival {}
foreach entry $tree_nets {
  lassign $entry net driver
  dict set tree_arrival [$net getName] [clock_arrival [get_pins [$driver getName]/Y] slow clk]
}

set memory_buffers 0
foreach entry $memory_clocks {
  lassign $entry iterm old_net
  lassign [center_of $iterm] mx my
  set name clock_memory_[incr memory_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  $buffer setLocation $mx $my
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # candidates by their estimated arrival at the memory, then measured, until one lands within reach
  set ranked {}
  foreach tree_entry $tree_nets {
    lassign $tree_entry tree_net driver
    lassign [center_of $driver] dx dy
    set distance [expr {(abs($dx - $mx) + abs($dy - $my)) / double($dbu)}]
    set estimate [expr {[dict get $tree_arrival [$tree_net getName]] + $memory_buffer_delay + $memory_wire_delay * $distance}]
    lappend ranked [list [expr {abs($estimate - $mean)}] $tree_net]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
    set tree_net [lindex $candidate 1]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tree_net
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow clk]
    set error [expr {abs($arrival - $mean)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $tree_net $arrival]
    }
    if {$error < $memory_clock_tolerance} {
      break
    }
  }
  lassign $best error tree_net arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tree_net
  puts [format "memory clock %s/%s from %s, %.1f ps against the registers' mean of %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$tree_net getName] $arrival $mean]
}

# One trunk from the clock port feeds both sides. It runs north from the port, then east under the banks to
# their middle, where the last trunk buffer drives the tap net. The banks' branch leaves the tap as a
# balanced H whose two ends each drive the pins of two banks, all at one height. The register tree leaves
# the same tap behind a delay of the tree's own buffers, which makes up for the banks' insertion. Both sides
# share the trunk, so a path between a bank and the top sees the derate of the branch and the delay alone,
# and both scale alike between the corners.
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
set register_roots [$port_net getITerms]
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
set middle [add_clock_buffer clock_bank_middle $bank_clock_buffer $middle_x $branch_y]
drive $middle [list [[lindex $pairs 0 0] findITerm A] [[lindex $pairs 1 0] findITerm A]] clock_bank_middle_net

# the tap beside the middle buffer, with the register tree's root moved onto it
set tap [add_clock_buffer clock_bank_tap $bank_clock_buffer [expr {$middle_x - 4 * $row}] $branch_y]
foreach root $register_roots {
  $root disconnect
}
drive $tap [concat [list [$middle findITerm A]] $register_roots] clock_bank_tap_net

# the trunk from the port to the tap
set trunk_length [expr {(abs($branch_y - $port_y) + abs($middle_x - $port_x)) / double($dbu)}]
set repeaters [expr {int(ceil($trunk_length / $bank_repeater_distance)) - 1}]
set load [$tap findITerm A]
set bank_buffers [list $tap $middle {*}[lmap entry $pairs { lindex $entry 0 }]]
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
set insertion [read_bank_insertion $build/bank_insertion.txt]
balance_bank_clocks $insertion {estimate_parasitics -placement}
for {set index 1} {$index <= $memory_buffers} {incr index} {
  set_dont_touch [get_cells clock_memory_$index]
}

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
