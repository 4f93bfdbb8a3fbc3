# run by the router with LEVEL and BUILD_DIR set; STAGE names the database (final by default), or
# TARGETS_DB gives its path. TARGETS_BASE_DB, set for the final's placed bank, names the base's placed
# bank for the cell growth.
set level $::env(LEVEL)
source flow/$level.tcl
set database $::env(BUILD_DIR)/final.odb
if {[info exists ::env(STAGE)]} {
  set database $::env(BUILD_DIR)/$::env(STAGE).odb
}
if {[info exists ::env(TARGETS_DB)]} {
  set database $::env(TARGETS_DB)
}
if {![file exists $database]} {
  error "check_targets: no database $database"
}

# targets of the specification
set max_slvt 28.0
set max_channel 12.0
set aspect_ratio 1.3
set max_utilization 55.0
set expected_growth 8.0

# Fill, decap, taps and row ends carry no logic and are left out of the cell count; tie cells are counted.
proc physical_cell {master} {
  expr {[$master getName] in $::fill_cells || [string match TAPCELL* [$master getName]] ||
        [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}
}

# The base's placed bank is counted first, since a session holds one database at a time.
set base_cells 0
if {[info exists ::env(TARGETS_BASE_DB)]} {
  set base_database $::env(TARGETS_BASE_DB)
  if {$level ne "tex_bank" || [file rootname [file tail $database]] ne "detail_place"} {
    error "check_targets: the cell growth is measured on the detail-placed bank, not on $database"
  }
  if {![file exists $base_database]} {
    error "check_targets: no base database $base_database for the cell growth"
  }
  read_db $base_database
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr base_cells [expr {![$master isBlock] && ![physical_cell $master]}]
  }
  ord::clear
  if {!$base_cells} {
    error "check_targets: $base_database holds no standard cells"
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name value limit pass} {
  puts "check_targets $name: $value, limit $limit: [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# sort the instances
set macros {}
set banks {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    if {$name in $blocks} {
      lappend banks $inst
    }
  } elseif {[physical_cell $master]} {
    lappend physical $inst
  } else {
    lappend cells $inst
  }
}

# SLVT share of the standard cells, and for information with fill, decap and taps counted as well
proc slvt_count {insts} {
  set count 0
  foreach inst $insts {
    incr count [string match *_SL [[$inst getMaster] getName]]
  }
  return $count
}
if {![llength $cells]} {
  error "check_targets: $database holds no standard cells"
}
set slvt [slvt_count $cells]
set share [expr {100.0 * $slvt / [llength $cells]}]
verdict slvt [format "%.1f %% of %d cells (%d SLVT)" $share [llength $cells] $slvt] "$max_slvt %" [expr {$share <= $max_slvt}]
set all [concat $cells $physical]
puts [format "check_targets note: %.1f %% SLVT if the %d fill, decap and tap cells were counted too" \
  [expr {100.0 * ($slvt + [slvt_count $physical]) / [llength $all]}] [llength $physical]]

if {$level eq "tex_bank"} {
  # utilization as standard-cell area over the core less the macros
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set core [$block getCoreArea]
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set figure [format "%.1f %% (%.1f um2 of cells in %.1f um2 of core less macros)" $utilization $cell_area $free_area]
  # The specification measures utilization on the detail-placed bank, before the clock tree and hold
  # repair; on a later database the figure is only reported.
  if {[file rootname [file tail $database]] eq "detail_place"} {
    verdict utilization $figure "$max_utilization %" [expr {$utilization <= $max_utilization}]
    if {$base_cells} {
      puts [format "check_targets note: cell growth %+.1f %% over the base's placed bank (%d cells against %d), expected about +%.0f %%" \
        [expr {100.0 * ([llength $cells] - $base_cells) / $base_cells}] [llength $cells] $base_cells $expected_growth]
    }
  } else {
    puts "check_targets note: utilization $figure on this database, judged on the detail-placed one"
  }
} else {
  # Channels between neighbouring banks: for each bank, the gap to the nearest bank east of it whose
  # rows overlap its own, and to the nearest one north of it whose columns overlap.
  if {[llength $banks] < 2} {
    error "check_targets: [llength $banks] instances of $blocks in $database, so no channel to measure"
  }
  set channels {}
  foreach inst $banks {
    set box [$inst getBBox]
    set east {}
    set north {}
    foreach other $banks {
      set other_box [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend east [list [expr {[$other_box xMin] - [$box xMax]}] [$other getName]]
      }
      if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        lappend north [list [expr {[$other_box yMin] - [$box yMax]}] [$other getName]]
      }
    }
    foreach neighbours [list $east $north] {
      if {[llength $neighbours]} {
        lassign [lindex [lsort -integer -index 0 $neighbours] 0] gap name
        lappend channels [list [microns $gap] "[$inst getName]-$name"]
      }
    }
  }
  if {![llength $channels]} {
    error "check_targets: no two banks face each other in $database"
  }
  set widest [lindex [lsort -real -index 0 $channels] end]
  set detail [join [lmap channel [lsort -index 1 $channels] { format "%s %.3f" [lindex $channel 1] [lindex $channel 0] }] ", "]
  verdict channel [format "widest %.3f um (%s)" {*}$widest] "$max_channel um" [expr {[lindex $widest 0] <= $max_channel}]
  puts "check_targets note: channels $detail um"

  # The outline's aspect ratio. Its height is a whole number of rows, so it can miss the width over the
  # ratio by half a row; one row of height is allowed.
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set ratio [expr {$width / $height}]
  set tolerance [expr {$aspect_ratio * $row_height / $height}]
  verdict aspect_ratio [format "%.4f (%.3f x %.3f um)" $ratio $width $height] \
    [format "%.1f within %.4f, one row of %.3f um" $aspect_ratio $tolerance $row_height] \
    [expr {abs($ratio - $aspect_ratio) <= $tolerance}]
}

# flops, and the reset synchronizer stages among them
proc asynchronous_reset {inst} {
  expr {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The stages of a reset synchronizer keep their asynchronous reset and stay off the chains, by the same
# rule as the floorplan check: the flop has an asynchronous reset and its D comes, through buffers or
# inverters, from a tie cell or another such flop.
proc synchronizer_stage {inst} {
  if {![asynchronous_reset $inst]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master] || [asynchronous_reset $driver]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops {}
set synchronizer_stages {}
foreach inst $cells {
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {[synchronizer_stage $inst]} {
      lappend synchronizer_stages [$inst getName]
    }
  }
}

# The clock of each flop, traced back through buffers, inverters and clock gates to the port or cell
# that drives it, and whether a clock gate lies on the way.
proc clock_source {net} {
  set name [$net getName]
  if {[info exists ::clock_sources($name)]} {
    return $::clock_sources($name)
  }
  set source [list {} 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source [list [lindex [clock_source [[$driver findITerm CLK] getNet]] 0] 1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [clock_source [[$driver findITerm A] getNet]]
    } else {
      set source [list [$driver getName] 0]
    }
  }
  set ::clock_sources($name) $source
}

set gated 0
set flop_clock {}
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    dict set flop_clock [$inst getName] {}
    continue
  }
  lassign [clock_source $clock_net] port through_gate
  dict set flop_clock [$inst getName] $port
  incr gated $through_gate
}

# Scan chains, traced in the database from each scan_in port. A link runs from a flop's output, or from
# the port, through buffers and inverters to the next SI pin, to a bank's scan_in pin, which carries on
# from the bank's scan_out pin of the same number, or to a scan_out port.
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend sinks [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend sinks [list block $inst $index]
        }
      } elseif {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $sinks
}

set chain_faults {}
set chains 0
set longest 0
set chained {}
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
    lappend scan_ports [list $port $bterm]
  }
}
foreach entry [lsort -integer -index 0 $scan_ports] {
  lassign $entry port bterm
  set members {}
  set net [$bterm getNet]
  set end {}
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$port\]"}]
      lappend chain_faults "chain $port has [llength $sinks] links after $after"
      break
    }
    lassign [lindex $sinks 0] kind object index
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "block"} {
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    } else {
      if {[dict exists $chained [$object getName]]} {
        lappend chain_faults "chain $port meets [$object getName] a second time"
        break
      }
      dict set chained [$object getName] $port
      lappend members $object
      set net [output_net $object]
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$end != $port} {
    lappend chain_faults "chain $port ends at scan_out\[$end\]"
    continue
  }
  incr chains
  set longest [expr {max($longest, [llength $members])}]
  if {[llength $members] > $scan_chain_limit} {
    lappend chain_faults "chain $port holds [llength $members] flops"
  }

  # one clock a chain, the one that the settings give its port, and no chain ending on a barred flop
  set clock_ports [lsort -unique [lmap inst $members { dict get $flop_clock [$inst getName] }]]
  foreach spec $scan_chains {
    lassign $spec clock count first_port
    if {$port >= $first_port && $port < $first_port + $count && $clock_ports ne $clock} {
      lappend chain_faults "chain $port is clocked by [join $clock_ports {, }], not $clock"
    }
  }
  if {[llength $members]} {
    foreach pattern $scan_chain_end_exclude {
      if {[string match $pattern [[lindex $members end] getName]]} {
        lappend chain_faults "chain $port ends on [[lindex $members end] getName]"
      }
    }
  }
}
set expected_chains [tcl::mathop::+ 0 {*}[lmap spec [concat $scan_chains $scan_block_chains] { lindex $spec 1 }]]
if {$chains != $expected_chains} {
  lappend chain_faults "$chains whole chains of $expected_chains"
}
set detail [format "%d traced in the database from scan_in to scan_out, longest %d flops" $chains $longest]
if {[llength $chain_faults]} {
  append detail " ([join [lrange $chain_faults 0 4] {, }])"
}
verdict scan_chains $detail "$expected_chains chains of at most $scan_chain_limit flops" [expr {![llength $chain_faults]}]

# Every flop on a chain but the reset synchronizer stages. A bit synchronizer's first stage is barred only
# from a chain's end, so it must be on a chain as well.
set unchained {}
foreach inst $flops {
  if {![dict exists $chained [$inst getName]] && [$inst getName] ni $synchronizer_stages} {
    lappend unchained "[$inst getName] ([[$inst getMaster] getName])"
  }
}
set detail [format "%d of %d flops, %d reset synchronizer stages left off on purpose" \
  [llength $unchained] [llength $flops] [llength $synchronizer_stages]]
if {[llength $unchained]} {
  append detail " ([join [lrange $unchained 0 4] {, }])"
}
verdict unchained_flops $detail 0 [expr {![llength $unchained]}]

set gates [llength [lsearch -all -inline -glob [lmap inst $cells { [$inst getMaster] getName }] ICG*]]
puts [format "check_targets note: clock gating %.1f %% (%d of %d flops behind one of %d ICG cells)" \
  [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}] $gated [llength $flops] $gates]

if {$failures} {
  error "check_targets: $failures targets missed in $database"
}
puts "check_targets: every target met in $database"
