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

# The memories come off the clock net before the tree is built and go on the register tree after it, so
# that the tree builder does not give them a branch of their own, clocked apart from the registers.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $memory_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off: [llength $memory_clocks]"

# The registers that drive output ports have the bank's 100 ps from the mean clock arrival to the pin.
# Where the settings ask for it, the tree clocks them early by that much; hold at the same ports, against
# the same mean and at the fast corner, bounds how early.
if {$early_output_registers > 0} {
  set port_outputs [get_ports -filter "direction == output" $early_output_ports]
  set port_clock_pins {}
  foreach pin [get_fanin -to $port_outputs -startpoints_only] {
    if {![get_property $pin is_port] && ![get_property [$pin instance] is_macro]} {
      lappend port_clock_pins $pin
    }
  }
  set_clock_latency -$early_output_registers $port_clock_pins
  puts "output port registers clocked early: [llength $port_clock_pins]"
}

clock_tree_synthesis -latency_as_skew -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Each memory clock pin gets a buffer of its own at the pin, fed from the net of the register tree whose
# arrival brings the memory nearest the registers' mean at the slow corner. The data memories' pins lie
# far up their edges, where only gated leaves run, so the nearest leaf would clock them late. Only
# buffers are followed from the clock port, never a clock gate, since the memories run on the free clock.
proc center_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $::macro_names} {
      lappend times [clock_arrival $pin slow clk]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [register_mean]
set tree_nets {}
set pending [list [lindex $memory_clocks 0 1]]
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

set dbu [$block getDbUnitsPerMicron]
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
puts "memory clock pins on the register tree: [llength $memory_clocks]"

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
