# bank insertion by corner, as flow/tex_l1_bank_insertion.tcl measured it: {mean earliest latest}
proc read_bank_insertion {file} {
  set insertion {}
  foreach line [split [read [set channel [open $file]]] \n] {
    if {[regexp {^(\w+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> corner mean earliest latest]} {
      dict set insertion $corner [list $mean $earliest $latest]
    }
  }
  close $channel
  return $insertion
}

# clock arrivals at the top's own registers, without memories and banks
proc top_register_arrivals {scene clock} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $::macro_names} {
      set time [clock_arrival $pin $scene $clock]
      if {$time ne {}} {
        lappend times $time
      }
    }
  }
  return $times
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the banks' registers' mean less the top registers' mean at one corner
proc bank_offset {insertion corner} {
  set arrivals [lmap pin [get_pins u_bank*/clk] { clock_arrival $pin $corner clk }]
  expr {[mean_of $arrivals] + [lindex [dict get $insertion $corner] 0] - [mean_of [top_register_arrivals $corner clk]]}
}

# the offset of the bank farthest from the top registers' mean, whichever way
proc worst_bank_offset {insertion corner} {
  set bank_mean [lindex [dict get $insertion $corner] 0]
  set mean [mean_of [top_register_arrivals $corner clk]]
  set worst 0.0
  foreach pin [get_pins u_bank*/clk] {
    set offset [expr {[clock_arrival $pin $corner clk] + $bank_mean - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Each bank's registers sit at the arrival at its clk pin plus the bank's own insertion. The lines give them
# against the top's registers' mean, and the skew over the top's and the banks' registers together.
proc report_bank_clocks {file insertion} {
  set channel [open $file a]
  set offsets {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lassign [dict get $insertion $corner] bank_mean bank_earliest bank_latest
    set times [top_register_arrivals $corner clk]
    set mean [mean_of $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    foreach pin [lsort [lmap bank_pin [get_pins u_bank*/clk] { get_full_name $bank_pin }]] {
      set arrival [clock_arrival [get_pins $pin] $corner clk]
      set offset [expr {$arrival + $bank_mean - $mean}]
      set low [expr {min($low, $arrival + $bank_earliest)}]
      set high [expr {max($high, $arrival + $bank_latest)}]
      dict lappend offsets $corner $offset
      set line [format "clock clk corner %s bank pin %s %.1f ps, bank registers %.1f ps (%.1f to %.1f), %.1f ps off the top registers' mean of %.1f ps" \
        $corner $pin $arrival [expr {$arrival + $bank_mean}] [expr {$arrival + $bank_earliest}] [expr {$arrival + $bank_latest}] $offset $mean]
      puts $line
      puts $channel $line
    }
    set line [format "clock clk corner %s top and bank registers skew %.1f ps (%.1f to %.1f)" $corner [expr {$high - $low}] $low $high]
    puts $line
    puts $channel $line
  }
  close $channel
  return $offsets
}

# the delay buffer on the clock port's net, which heads the chain of the register tree or of the branch
proc delay_head {side} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[string match clock_delay_${side}* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

proc delay_chain {side} {
  lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] clock_delay_${side}_*
}

# A delay buffer goes in at the head of one side, between the clock port and that side's loads on its net:
# the branch's root (clock_bank_root), or the register tree.
proc add_delay {side cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$port getITerms] {
    set name [[$iterm getInst] getName]
    if {($side eq "bank") == ($name eq "clock_bank_root" || [string match clock_delay_bank* $name])} {
      lappend loads $iterm
    }
  }
  set index 0
  while {[$block findInst clock_delay_${side}_$index] ne "NULL"} {
    incr index
  }
  set name clock_delay_${side}_$index
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMin] + round(0.27 * $dbu * (4 + $index))}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $port
  [$inst findITerm Y] connect $net
  return $name
}

proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Brings the banks' registers onto the top registers' mean at the slow corner. Delay buffers come out of the
# late side's chain, or go in at the head of the early side, one at a time while that brings the two
# closer. Then the branch's middle buffer, the head buffer and the branch's two ends, one after the other,
# take the sizes that bring the farthest bank nearest, since routing can leave one end a few ps behind the
# other. The script given re-times after each change. The branch and the chains are held from the repairs,
# and let go here while they change.
proc balance_bank_clocks {insertion retime} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(bank|delay)_} [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  uplevel #0 $retime
  set offset [bank_offset $insertion slow]
  set start $offset
  while {1} {
    set late [expr {$offset > 0 ? "bank" : "register"}]
    set early [expr {$offset > 0 ? "register" : "bank"}]
    set head [delay_head $late]
    if {$head ne {}} {
      set cell [[[[ord::get_db_block] findInst $head] getMaster] getName]
      take_out_buffer $head
      set undo [list add_delay $late $cell]
    } else {
      set undo [list take_out_buffer [add_delay $early $::bank_delay_buffer]]
    }
    uplevel #0 $retime
    set next [bank_offset $insertion slow]
    if {abs($next) >= abs($offset)} {
      eval $undo
      uplevel #0 $retime
      break
    }
    set offset $next
  }

  set tuned [list [list clock_bank_middle $::bank_clock_sizes]]
  foreach side {register bank} {
    set head [delay_head $side]
    if {$head ne {}} {
      lappend tuned [list $head $::bank_delay_sizes]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_bank_pair_* [$inst getName]]} {
      lappend tuned [list [$inst getName] $::bank_clock_sizes]
    }
  }
  set worst [worst_bank_offset $insertion slow]
  foreach entry $tuned {
    lassign $entry name sizes
    set inst [[ord::get_db_block] findInst $name]
    set best [list [expr {abs($worst)}] [[$inst getMaster] getName]]
    foreach cell $sizes {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      uplevel #0 $retime
      set error [expr {abs([worst_bank_offset $insertion slow])}]
      if {$error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    uplevel #0 $retime
    set worst [worst_bank_offset $insertion slow]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(bank|delay)_} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set chains [lmap side {register bank} {
    string cat "[llength [delay_chain $side]] on the $side side"
  }]
  puts [format "bank clocks balanced: the banks' registers %.1f ps off the top registers' mean, at worst %.1f, from %.1f; delay buffers %s" \
    [bank_offset $insertion slow] $worst $start [join $chains ", "]]
  return $worst
}

# Setup and hold at each corner on its own: the worst slack, and the count and sum of the failing ends.
proc report_corner_slacks {file} {
  set channel [open $file a]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scene $corner -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
      }
      set slacks [lmap {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] { set slack }]
      set failing [lsearch -all -inline -regexp $slacks {^-}]
      set line [format "corner %s %s: worst slack %.1f ps, %d of %d ends failing, total %.1f ps" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks] [llength $failing] [llength $slacks] \
        [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
