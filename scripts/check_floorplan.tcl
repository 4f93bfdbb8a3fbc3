# run by the router with LEVEL, BUILD_DIR and STAGE set
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# targets of the specification
array set max_utilization {tex_bank 55.0}
if {![info exists max_utilization($level)]} {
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

# utilization as standard-cell area over the core less the macros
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
set faults {}
if {$utilization > $max_utilization($level)} {
  lappend faults [format %.1f $utilization]
}
verdict utilization $faults "[format %.1f $utilization] % of the free core, at most $max_utilization($level) %"

# every instance placed
set faults {}
foreach inst [concat $macros $cells] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend faults [$inst getName]
  }
}
verdict placed $faults "[llength $cells] cells and [llength $macros] macros"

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
verdict keepouts $faults "halo [microns $halo] um and a partial blockage beside each macro's pins"

# signal pins south in the order of the interface, supplies on the straps
set faults {}
set previous -1
set order {}
foreach bus $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus || [string match "${bus}\\\[*\\\]" $name]} {
      lappend bits $name
    }
  }
  lappend order {*}[lsort -dictionary $bits]
}
foreach name $order {
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    lappend faults "$name off the south edge"
  }
  if {[[$box getTechLayer] getName] ne $pin_layer} {
    lappend faults "$name on [[$box getTechLayer] getName]"
  }
  if {[$box xMin] <= $previous} {
    lappend faults "$name out of order"
  }
  set previous [$box xMin]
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
verdict pin_sides $faults "[llength $order] signal pins south in interface order on $pin_layer, supplies on $top_supply_layer"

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
set faults {}
set flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    continue
  }
  incr flops
  if {![string match SDFH* $name]} {
    lappend faults "[$inst getName] is $name"
  } elseif {[port_behind_buffers [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend faults "[$inst getName] has SE off scan_en"
  }
}
verdict scan_flops $faults "$flops flops"

if {$failures} {
  error "check_floorplan: $failures targets missed"
}
puts "check_floorplan: all targets met"
