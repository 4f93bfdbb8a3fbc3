# run by the router with LEVEL, BUILD_DIR and STAGE set
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# targets of the specification
array set max_utilization {tex_bank 55.0}
if {$level ni {tex_bank tex_l1}} {
  error "no floorplan targets for $level"
}
set limits [read [set channel [open signoff/$level.limits.toml]]]
close $channel
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

set failures 0
proc verdict {item faults detail} {
  if {[llength $faults]} {
    puts "check_floorplan $item: FAIL $detail: [lrange $faults 0 4]"
    incr ::failures
  } else {
    puts "check_floorplan $item: pass $detail"
  }
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER} && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}

# utilization as standard-cell area over the core less the macros, for the bank; the top's cells stay in
# the strip below the banks
set cell_area 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box dx] * double([$box dy])}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $cell_area / ([$core dx] * double([$core dy]) - $macro_area)}]
if {$level eq "tex_bank"} {
  set faults {}
  if {$utilization > $max_utilization($level)} {
    lappend faults [format %.1f $utilization]
  }
  verdict utilization $faults "[format %.1f $utilization] % of the free core, at most $max_utilization($level) %"
} else {
  set strip_top [expr {round($strip_height * $dbu)}]
  set faults {}
  foreach inst $cells {
    if {[[$inst getBBox] yMax] > $strip_top} {
      lappend faults [$inst getName]
    }
  }
  set strip_area [expr {[$core dx] * double($strip_top - [$core yMin])}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] <= $strip_top} {
      set strip_area [expr {$strip_area - [$box dx] * double([$box dy])}]
    }
  }
  verdict strip $faults "cells below [microns $strip_top] um, [format %.1f [expr {100 * $cell_area / $strip_area}]] % of the strip less its memories"
}

# every instance placed
set faults {}
foreach inst [concat $macros $cells] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend faults [$inst getName]
  }
}
verdict placed $faults "[llength $cells] cells and [llength $macros] macros"

if {$level eq "tex_bank"} {
  # macros face the channel, with their signal pins on the side nearer the center
  set die [$block getDieArea]
  set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_x $x
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    set toward_center [expr {abs($mean - $center_x) < abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x)}]
    if {!$toward_center} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
  }
  verdict macro_orientation $faults "pins of [llength $macros] macros face the center"

  # data memories on the east and west edges, the others in the south strip
  set faults {}
  set south_top [expr {round($south_height * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
        lappend faults "[$inst getName] off the edges"
      }
      if {[$box yMin] < $south_top} {
        lappend faults "[$inst getName] in the south strip"
      }
    } elseif {[$box yMax] > $south_top} {
      lappend faults "[$inst getName] above the south strip"
    }
  }
  verdict macro_places $faults "data memories on the edges, others below [microns $south_top] um"
} else {
  # banks in one row on the strip, R0, west to east in name order, the same pitch apart; memories in the strip,
  # west of the request pins, pins east
  set faults {}
  set banks {}
  set memories {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tex_bank"} {
      lappend banks [list [$inst getName] $inst]
    } else {
      lappend memories $inst
    }
  }
  set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
  set strip_top [expr {round($strip_height * $dbu)}]
  set pitch [expr {round($bank_pitch * $dbu)}]
  set previous ""
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
    if {[$box yMin] != $strip_top} {
      lappend faults "[$inst getName] off the strip"
    }
    if {$previous ne "" && [$box xMin] - [[$previous getBBox] xMin] != $pitch} {
      lappend faults "[$inst getName] not one pitch east of [$previous getName]"
    }
    set previous $inst
  }
  if {[llength $banks] != $bank_count} {
    lappend faults "[llength $banks] banks"
  }
  set request_west [[[lindex [[$block findBTerm [lindex $request_pins 0]] getBPins] 0] getBBox] xMin]
  foreach inst $memories {
    set box [$inst getBBox]
    if {[$box yMax] > $strip_top || [$box xMax] > $request_west} {
      lappend faults "[$inst getName] outside the strip west of the request pins"
    }
    if {[$inst getOrient] ne "MY"} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
  }
  verdict macro_places $faults "[llength $banks] banks R0 on the strip, [llength $memories] memories west of the request pins facing east"
}

# no cell within a macro halo, and a partial blockage on each pin side
set halo [expr {round($macro_halo * $dbu)}]
set faults {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] + $halo && [$box xMax] > [$other xMin] - $halo &&
        [$box yMin] < [$other yMax] + $halo && [$box yMax] > [$other yMin] - $halo} {
      lappend faults "[$inst getName] at [$macro getName]"
    }
  }
}
foreach macro $macros {
  if {[[$macro getMaster] getName] in $blocks} {
    continue
  }
  set other [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$box yMin] <= [$other yMin] && [$box yMax] >= [$other yMax] &&
        ([$box xMin] >= [$other xMax] || [$box xMax] <= [$other xMin]) &&
        ([$box xMin] - [$other xMax] <= 2 * $halo && [$other xMin] - [$box xMax] <= 2 * $halo)} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "[$macro getName] has no pin keep-out"
  }
}
verdict keepouts $faults "halo [microns $halo] um and a partial blockage beside each memory's pins"

# signal pins on their edges in the order of each interface, supplies on the straps
proc bits_of {ports} {
  set bits {}
  foreach bus $ports {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus || [string match "${bus}\\\[*\\\]" $name]} {
        lappend found $name
      }
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# each named pin on the edge and layer, and ascending along the edge; returns the faults
proc edge_order {pins edge layer} {
  set die [[ord::get_db_block] getDieArea]
  set faults {}
  set previous -1
  foreach name $pins {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend faults "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {$edge eq "south"} {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
      set position [$box xMin]
    } else {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      set position [$box yMin]
    }
    if {!$on_edge} {
      lappend faults "$name off the $edge edge"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend faults "$name on [[$box getTechLayer] getName]"
    }
    if {$position <= $previous} {
      lappend faults "$name out of order"
    }
    set previous $position
  }
  return $faults
}

if {$level eq "tex_bank"} {
  set order [bits_of $pin_order]
  set faults [edge_order $order south $pin_layer]
  set detail "[llength $order] signal pins south in interface order on $pin_layer"
} else {
  set request [bits_of $request_pins]
  set return [bits_of $return_pins]
  set miss_fill [bits_of $miss_fill_pins]
  set west [bits_of $west_pins]
  set order [concat $request $return $miss_fill $west]
  set faults [concat [edge_order [concat $request $return $miss_fill] south $south_layer] [edge_order $west west $west_layer]]

  # the return pins straddle the die's center, within one pin pitch
  set center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set first [[[lindex [[$block findBTerm [lindex $return 0]] getBPins] 0] getBBox] xMin]
  set last [[[lindex [[$block findBTerm [lindex $return end]] getBPins] 0] getBBox] xMax]
  if {abs(($first + $last) / 2 - $center) > round($south_pitch * $dbu)} {
    lappend faults "return pins centered at [microns [expr {($first + $last) / 2}]] um"
  }
  set detail "[llength $order] signal pins: request, return (centered), miss and fill south on $south_layer, [llength $west] west on $west_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    if {[lsearch -exact $order [$bterm getName]] < 0} {
      lappend faults "[$bterm getName] not in the pin order"
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_supply_layer} {
        lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_sides $faults "$detail, supplies on $top_supply_layer"

# routing layers of the flow's settings and of the grid
set faults {}
if {$max_layer ne $top_layer} {
  lappend faults "signal layers end at $max_layer"
}
if {$supply_layer ne $top_supply_layer} {
  lappend faults "supply straps on $supply_layer"
}
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict routing_layers [lsort -unique $faults] "signals up to $top_layer, supplies up to $top_supply_layer"

# every flop a scan flop, its enable on scan_en through buffers or inverter pairs
proc port_behind_buffers {net} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
# The stages of a reset synchronizer keep their asynchronous reset and stay off the chains: such a flop
# passes if its D comes, through buffers or inverters, from a tie cell or another flop with an asynchronous
# reset.
proc asynchronous_reset {inst} {
  expr {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"}
}
proc synchronizer_stage {inst} {
  if {![asynchronous_reset $inst]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master] || [asynchronous_reset $driver]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set faults {}
set flops 0
set stages 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    continue
  }
  incr flops
  if {[synchronizer_stage $inst]} {
    incr stages
  } elseif {![string match SDFH* $name]} {
    lappend faults "[$inst getName] is $name"
  } elseif {[port_behind_buffers [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend faults "[$inst getName] has SE off scan_en"
  }
}
verdict scan_flops $faults "$flops flops, $stages of them reset synchronizer stages"

if {$failures} {
  error "check_floorplan: $failures targets missed"
}
puts "check_floorplan: all targets met"
