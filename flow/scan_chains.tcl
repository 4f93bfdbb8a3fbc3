source flow/setup.tcl
read_db $build/global_place.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# Serpentine order: bands a few rows tall from south to north, west to east in even bands and back in
# odd ones, so that each link of a chain is short.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Flops behind one clock gate stay together in a chain, since the tree balances a gated branch only
# coarsely against the rest, and a link between branches would need hold buffers. The groups follow each
# other in the serpentine order of their centers.
proc gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

proc grouped_order {flops band} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [gate_of $flop] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [center $flop] fx fy
      incr x $fx
      incr y $fy
    }
    set n [llength $members]
    set row [expr {$y / $n / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x / $n : $x / $n}] $gate $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order {*}[serpentine [lindex $entry 3] $band]
  }
  return $order
}

# scan flops of each clock domain
set domains {}
foreach spec $scan_chains {
  lassign $spec clock count first_port
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
}

# every scan flop in exactly one domain
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set domain_total [tcl::mathop::+ 0 {*}[lmap {clock flops} $domains { llength $flops }]]
if {$domain_total != $scan_total} {
  error "scan flops: $scan_total in the netlist, $domain_total found in the clock domains"
}

# The old scan enable network (the scan swap's direct connection and whatever placement buffered on it)
# is taken down to its sinks, which must all see scan_en upright, and a fresh tree is built below.
set enable_sinks {}
set old_buffers {}
set pending [list [list [$block findNet scan_en] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend pending [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      lappend old_buffers $inst
    } else {
      if {$inverted} {
        error "[$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
      }
      lappend enable_sinks [list $inst [[$iterm getMTerm] getName]]
    }
  }
}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [$net getName] ne "scan_en" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach sink $enable_sinks {
  lassign $sink inst pin
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
puts "scan enable: [llength $enable_sinks] sinks, [llength $old_buffers] old buffers removed"

# scan enable tree: sinks in serpentine order, groups of scan_enable_fanout, each group on a buffer at
# its center, repeated up to one buffer on the port
set band [expr {round($scan_band * $dbu)}]
set loads [lmap sink $enable_sinks { list [lindex $sink 0] [lindex $sink 1] }]
set order [serpentine [lmap load $loads { lindex $load 0 }] $band]
set pin_of {}
foreach load $loads {
  dict set pin_of [[lindex $load 0] getName] [lindex $load 1]
}
set level_terms [lmap inst $order { $inst findITerm [dict get $pin_of [$inst getName]] }]
set level 0
set buffers 0
while {1} {
  set groups {}
  for {set i 0} {$i < [llength $level_terms]} {incr i $scan_enable_fanout} {
    lappend groups [lrange $level_terms $i [expr {$i + $scan_enable_fanout - 1}]]
  }
  set next_terms {}
  foreach group $groups {
    set x 0
    set y 0
    foreach term $group {
      lassign [center [$term getInst]] tx ty
      incr x $tx
      incr y $ty
    }
    set name scan_enable_${level}_[llength $next_terms]
    set buffer [add_cell $tree_buffer $name [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set net [add_net ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach term $group {
      $term connect $net
    }
    lappend next_terms [$buffer findITerm A]
    incr buffers
  }
  set level_terms $next_terms
  incr level
  if {[llength $level_terms] == 1} {
    break
  }
}
[lindex $level_terms 0] connect [$block findNet scan_en]
puts "scan enable tree: $buffers buffers in $level levels"

# The chains of a domain cut its serpentine order into nearly equal parts. SDFH has only the inverted
# output QN, so each flop inverts the shifted data: after a chain of N flops, scan_out carries scan_in
# inverted when N is odd and upright when N is even. The order file says so for each chain.
set order_file [open $build/scan_chains.txt w]
puts $order_file "# chain port_in port_out length inverted, then the flops from scan_in to scan_out; each SDFH passes its data on from QN, so a chain inverts once a flop"
set links 0
dict for {clock flops} $domains {
  set spec [lsearch -inline -index 0 $scan_chains $clock]
  lassign $spec clock count first_port
  set ordered [grouped_order $flops $band]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    if {$length > $scan_chain_limit} {
      error "scan chain [expr {$first_port + $chain}] would hold $length flops, over $scan_chain_limit"
    }
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # a chain may not end on a synchronizer's first stage: swap the end with the flop before it
    foreach pattern $scan_chain_end_exclude {
      if {[string match $pattern [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }
    }
    foreach pattern $scan_chain_end_exclude {
      if {[string match $pattern [[lindex $members end] getName]]} {
        error "scan chain [expr {$first_port + $chain}] ends on [[lindex $members end] getName]"
      }
    }

    set port [expr {$first_port + $chain}]
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]

    # scan_in: a buffer beside the first flop
    set first [lindex $members 0]
    lassign [center $first] x y
    set buffer [add_cell $port_buffer scan_in_buffer_$port $x $y]
    [$buffer findITerm A] connect $in_net
    set previous [add_net scan_in_buffer_${port}_net]
    [$buffer findITerm Y] connect $previous

    # links from QN to the next SI
    foreach flop $members {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [add_net [$flop getName]_scan]
      }
      set previous [$qn getNet]
      incr links
    }

    # scan_out: the port's buffer moves beside the last flop and reads its QN in place of the tie
    lassign [center [lindex $members end]] x y
    set buffer NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set buffer $driver
          [$buffer findITerm A] disconnect
        } else {
          $iterm disconnect
        }
      }
    }
    if {$buffer eq "NULL"} {
      set buffer [add_cell $port_buffer scan_out_buffer_$port $x $y]
      [$buffer findITerm Y] connect $out_net
    }
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $previous

    puts $order_file "chain $port scan_in\[$port\] scan_out\[$port\] $length [expr {$length % 2 ? "inverted" : "upright"}]"
    foreach flop $members {
      puts $order_file "  [string map {\\ {}} [$flop getName]]"
    }
    puts "scan chain $port: $length flops, clock $clock, [expr {$length % 2 ? "inverted" : "upright"}] at scan_out"
  }
}
close $order_file

# Chains of hardened blocks run straight from the level's scan_in, which the RTL joins to the block, to
# its scan_out: each block's scan_out pin drives the port's buffer in place of the tie.
foreach spec $scan_block_chains {
  lassign $spec instance count first_port
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no block $instance for its scan chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set pin [$inst findITerm "scan_out\[$chain\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [add_net ${instance}_scan_out_$chain]
      $pin connect $net
    }
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set buffer NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set buffer $driver
          [$buffer findITerm A] disconnect
        } else {
          $iterm disconnect
        }
      }
    }
    if {$buffer eq "NULL"} {
      lassign [center $pin] x y
      set buffer [add_cell $port_buffer scan_out_buffer_$port $x $y]
      [$buffer findITerm Y] connect $out_net
    }
    [$buffer findITerm A] connect $net
    puts "scan chain $port: through $instance scan_in\[$chain\] to scan_out\[$chain\]"
  }
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# no flop left on its own output
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] still shifts from its own output"
  }
}
puts "scan links: $links"

# the new buffers get legal sites; detailed placement follows in its own stage
global_connect
check_constraints $build/scan_chains_check_setup.rpt
write_db $build/scan_chains.odb
