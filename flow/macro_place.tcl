proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# The core stops short of the die edges, where place_macro refuses a macro, so the macros are placed
# through the database. Their y is snapped to the M4 pitch so that their pins meet the tracks.
proc place_memory {name x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu / $pitch) * $pitch}]
  $inst setPlacementStatus FIRM
}

# every macro placed, inside the die, on the grid, clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set die [$block getDieArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend placed [list $name $x0 $y0 $x1 $y1]
  }
  puts "macros placed: [llength $placed]"
}

# A half-density strip beside a memory's pins leaves room for its hold buffers. It starts a row height past
# the halo, to keep the row-end cells out of it.
proc add_pin_keepout {inst} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set halo [expr {round(($::macro_halo + 0.27) * $dbu)}]
  set depth [expr {round(($::macro_halo + $::pin_keepout) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {[$box xMax] + $depth}]
  } else {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [expr {[$box xMin] - $halo}]
  }
  set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $keepout setMaxDensity $::pin_keepout_density
}

# the bits of the named ports, each bus from bit 0
proc port_bits {ports} {
  set block [ord::get_db_block]
  set pins {}
  foreach bus $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus || [string match "${bus}\\\[*\\\]" $name]} {
        lappend bits $name
      }
    }
    if {![llength $bits]} {
      error "no port named $bus"
    }
    lappend pins {*}[lsort -dictionary $bits]
  }
  return $pins
}

# The legality check refuses fixed cells under a partial blockage, so a tap that lands in a memory's pin
# keep-out moves just past the keep-out's far side, a few microns from where tapcell put it.
proc move_taps_out_of_keepouts {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} {
      continue
    }
    set box [$blockage getBBox]
    set memory_west 0
    foreach macro $macros {
      if {[$macro xMax] <= [$box xMin] && [$box xMin] - [$macro xMax] < 5000 &&
          [$macro yMin] <= [$box yMin] && [$macro yMax] >= [$box yMax]} {
        set memory_west 1
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
        continue
      }
      set row_origin 0
      set site_width 1
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$cell yMin] && [$row_box xMin] <= [$cell xMin] && [$row_box xMax] >= [$cell xMax]} {
          set row_origin [$row_box xMin]
          set site_width [[$row getSite] getWidth]
        }
      }
      if {$memory_west} {
        set x [expr {$row_origin + (([$box xMax] - $row_origin + $site_width - 1) / $site_width) * $site_width}]
      } else {
        set x [expr {$row_origin + (([$box xMin] - [$cell dx] - $row_origin) / $site_width) * $site_width}]
      }
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $x [$cell yMin]
      $inst setPlacementStatus $status
      incr moved
    }
  }
  puts "taps moved out of keep-outs: $moved"
}
