source flow/setup.tcl
read_db $build/scan.odb
set block [ord::get_db_block]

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

# data memories in two columns against the west and east edges, the west one mirrored to face the channel
set data [macros_of fakeram_256x128]
lassign [macro_size [lindex $data 0]] data_width data_height
set core_top [expr {$die_height - $core_margin_y}]
set east_x [expr {$die_width - $data_width}]
foreach name $data column {west west east east} row {1 0 1 0} {
  set y [expr {$core_top - (1 + $row) * $data_height}]
  if {$column eq "west"} {
    place_memory $name 0 $y MY
  } else {
    place_memory $name $east_x $y R0
  }
}

# tag memories stacked against the west edge of the south strip, pins east
set tags [macros_of fakeram7_64x28]
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set tag_top [expr {$south_height - 2 * $macro_halo}]
set y [expr {$tag_top - [llength $tags] * $tag_height}]
foreach name $tags {
  place_memory $name 0 $y MY
  set y [expr {$y + $tag_height}]
}

# wait FIFO against the east edge of the south strip, pins west
set fifo [macros_of fakeregfile_64x64]
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
place_memory [lindex $fifo 0] [expr {$die_width - $fifo_width}] [expr {$tag_top - $fifo_height}] R0

# every macro placed, inside the die, on the grid, clear of the others
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

# Half-density strips beside the memory pins leave room for their hold buffers. Each starts a row height
# past the halo, to keep the row-end cells out of it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round(($macro_halo + 0.27) * $dbu)}]
  set depth [expr {round(($macro_halo + $pin_keepout) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {[$box xMax] + $depth}]
  } else {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [expr {[$box xMin] - $halo}]
  }
  set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $keepout setMaxDensity $pin_keepout_density
}

# pins along the south edge, spread evenly over the tracks of the pin layer
set pins {}
foreach bus $pin_order {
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
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "the pin order names [llength $pins] of [llength [$block getBTerms]] ports"
}
set track_pitch 0.036
set track_offset 0.009
set tracks [expr {int(($die_width - 2 * $track_offset) / $track_pitch)}]
set step [expr {$tracks / [llength $pins]}]
if {$step < 2} {
  error "[llength $pins] pins do not fit [expr {$tracks}] tracks on $pin_layer"
}
set first [expr {($tracks - $step * ([llength $pins] - 1)) / 2}]
set pin_depth 0.27
foreach pin $pins {
  set x [expr {$track_offset + $first * $track_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.018 $pin_depth]
  incr first $step
}

write_db $build/macros.odb
