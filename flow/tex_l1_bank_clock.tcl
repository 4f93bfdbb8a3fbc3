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

# the net that the trunk's last buffer drives, from which the banks' branch and the register tree leave
proc tap_net {} {
  [[[ord::get_db_block] findInst clock_bank_tap] findITerm Y] getNet
}

# the delay buffer on the tap net that heads one side's chain, if any
proc delay_head {side} {
  foreach iterm [[tap_net] getITerms] {
    if {[string match clock_delay_${side}* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

proc delay_chain {side} {
  lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] clock_delay_${side}_*
}

# A delay buffer goes in at the head of one side, between the tap net and that side's loads on it: the
# branch's pair buffers, or the register tree's root. Each new buffer stands the settings' spacing further
# along the strip from the tap, so that part of the chain's delay is wire, which is the same at both corners,
# as on the bank branch and in the banks.
proc add_delay {side cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$block findInst clock_bank_tap]
  set net [tap_net]
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name eq "clock_bank_tap"} {
      continue
    }
    if {($side eq "bank") == ([string match clock_bank_pair_* $name] || [string match clock_delay_bank* $name])} {
      lappend loads $iterm
    }
  }
  set index 0
  while {[$block findInst clock_delay_${side}_$index] ne "NULL"} {
    incr index
  }
  set name clock_delay_${side}_$index
  lassign [$tap getLocation] x y
  set step [expr {round($::bank_delay_spacing * $dbu) * (1 + $index)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set core [$block getCoreArea]
  set new_x [expr {$side eq "bank" ? $x + $step : $x - $step}]
  if {$new_x < [$core xMin] + 5 * $dbu || $new_x > [$core xMax] - 5 * $dbu} {
    set new_x [expr {$side eq "bank" ? $x - $step : $x + $step}]
  }
  $inst setLocation $new_x [expr {$y - round(0.54 * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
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

# the farthest bank's offset from the aim at either corner, whichever way
proc balance_error {insertion} {
  set error 0.0
  foreach corner {slow fast} {
    set error [expr {max($error, abs([worst_bank_offset $insertion $corner] - $::bank_clock_aim))}]
  }
  return $error
}

# Brings the banks' registers onto the aim, against the top registers' mean, at the slow and the fast corner
# at once. Delay buffers come out of the late side's chain, or go in at the head of the early side, one at a
# time while that lowers the larger of the two corners' offsets. Then the chains' buffers and the branch's
# two ends take the sizes that bring the farthest bank nearest at the worse corner. The script given re-times after each change. The trunk, the branch and the
# chains are held from the repairs, and let go here while they change.
proc balance_bank_clocks {insertion retime} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(bank|delay)_} [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  uplevel #0 $retime
  set error [balance_error $insertion]
  set start $error
  while {1} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clock_(bank|delay)_} [$inst getName]]} {
        $inst setDoNotTouch 0
      }
    }
    set saved [bank_clock_masters]
    set offset [expr {([bank_offset $insertion slow] + [bank_offset $insertion fast]) / 2 - $::bank_clock_aim}]
    set late [expr {$offset > 0 ? "bank" : "register"}]
    set early [expr {$offset > 0 ? "register" : "bank"}]
    set head [delay_head $late]
    if {$head ne {}} {
      set cell [[[[ord::get_db_block] findInst $head] getMaster] getName]
      take_out_buffer $head
      set undo [list add_delay $late $cell]
      uplevel #0 $retime
      set next [balance_error $insertion]
    } else {
      # the size of the new buffer that brings the banks nearest
      set name [add_delay $early $::bank_delay_buffer]
      set undo [list take_out_buffer $name]
      set inst [[ord::get_db_block] findInst $name]
      set next {}
      foreach cell $::bank_delay_sizes {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        uplevel #0 $retime
        set trial [balance_error $insertion]
        if {$next eq {} || $trial < $next} {
          set next $trial
          set best $cell
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      uplevel #0 $retime
    }
    puts [format "bank clock balance: %s side, %.1f ps (SS) and %.1f ps (FF), farthest %.1f ps" \
      [expr {$head ne {} ? "$late out" : "$early in"}] [bank_offset $insertion slow] [bank_offset $insertion fast] $next]
    # A chain of another length is judged with its sizes tuned: a whole buffer moves the banks by some
    # 25 ps at SS and 17 at FF, and the sizes of the chain and the pairs then bring them back by a few ps
    # at each corner. Judged untuned, the final top's chain stayed one buffer short with its corners 15 ps
    # apart around the aim (runs/012).
    set next [tune_bank_clocks $insertion $retime $error 1]
    if {$next >= $error} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(bank|delay)_} [$inst getName]]} {
          $inst setDoNotTouch 0
        }
      }
      eval $undo
      restore_bank_clock_masters $saved
      uplevel #0 $retime
      break
    }
    set error $next
  }
  tune_bank_clocks $insertion $retime $start
}

# the cells of the chains' buffers and the branch's pair buffers, by name
proc bank_clock_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(bank_pair|delay)_} [$inst getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc restore_bank_clock_masters {masters} {
  dict for {name master} $masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# Every buffer of the chains and the branch's two ends, one after the other and twice over (or as many
# passes as given), take the sizes that bring the farthest bank nearest the aim at the worse corner. The branch and the chains are
# let go while they change, and held from the repairs after.
proc tune_bank_clocks {insertion retime {start {}} {passes 2}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(bank|delay)_} [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  if {$start eq {}} {
    uplevel #0 $retime
    set start [balance_error $insertion]
  }
  set tuned {}
  foreach side {register bank} {
    foreach name [delay_chain $side] {
      lappend tuned [list $name $::bank_delay_sizes]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_bank_pair_* [$inst getName]]} {
      lappend tuned [list [$inst getName] $::bank_clock_sizes]
    }
  }
  set entries {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set entries [concat $entries $tuned]
  }
  foreach entry $entries {
    lassign $entry name sizes
    set inst [[ord::get_db_block] findInst $name]
    set best [list [balance_error $insertion] [[$inst getMaster] getName]]
    foreach cell $sizes {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      uplevel #0 $retime
      set error [balance_error $insertion]
      if {$error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    uplevel #0 $retime
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(bank|delay)_} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set chains [lmap side {register bank} {
    string cat "[llength [delay_chain $side]] on the $side side"
  }]
  set error [balance_error $insertion]
  puts [format "bank clocks balanced: the banks' registers %.1f ps (SS) and %.1f ps (FF) off the top registers' mean, the farthest %.1f ps at the worse corner, from %.1f; delay buffers %s" \
    [bank_offset $insertion slow] [bank_offset $insertion fast] $error $start [join $chains ", "]]
  return $error
}

# the stage fails where a bank's registers land too far from the aim at either corner
proc check_bank_offsets {offsets aim tolerance} {
  foreach corner {slow fast} {
    foreach offset [dict get $offsets $corner] {
      if {abs($offset - $aim) > $tolerance} {
        error [format "a bank's registers are %.1f ps off the top registers' mean at the %s corner, %.1f from the aim of %.1f, over %.1f" \
          $offset $corner [expr {$offset - $aim}] $aim $tolerance]
      }
    }
  }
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
