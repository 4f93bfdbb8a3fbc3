source flow/setup.tcl
read_db $build/scan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/macro_place.tcl

# banks west to east in name order, all R0, south edges on the strip
set banks [macros_of tex_bank]
if {[llength $banks] != $bank_count} {
  error "found [llength $banks] banks, expected $bank_count"
}
set x $bank_west
foreach name $banks {
  place_memory $name $x $strip_height R0
  set x [expr {$x + $bank_pitch}]
}

# The border color memory, read by the return path at the center, goes east of the descriptor memory. Both
# lie on the south side of the strip, pins east toward the front end.
set memories [macros_of fakeram7_128x64]
set return_memories [lsearch -all -inline -glob $memories u_return*]
set memories [concat [lsearch -all -inline -not -glob $memories u_return*] $return_memories]
lassign [macro_size [lindex $memories 0]] memory_width memory_height
set x $memory_west
set y [expr {$core_margin_y + $macro_halo}]
foreach name $memories {
  place_memory $name $x $y MY
  set x [expr {$x + $memory_width + $memory_channel}]
}

check_macros

# The top's cells stay in the strip, so the rows above it, in the channels and margins beside the banks,
# are removed.
set strip_top [expr {round($strip_height * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
  }
}

# room for the memories' hold buffers beside their pins
foreach name $memories {
  add_pin_keepout [$block findInst $name]
}

# south pins, one interface after the other at a fixed pitch, the return interface centered on the die
set request [port_bits $request_pins]
set return [port_bits $return_pins]
set miss_fill [port_bits $miss_fill_pins]
set pitch [expr {round($south_pitch * $dbu)}]
set track [expr {round(0.036 * $dbu)}]
set track_offset [expr {round(0.009 * $dbu)}]
set center [expr {[[$block getDieArea] xMax] / 2}]
set first [expr {$center - $pitch * ([llength $return] - 1) / 2 - $pitch * [llength $request]}]
set first [expr {($first - $track_offset) / $track * $track + $track_offset}]
set south [concat $request $return $miss_fill]
set last [expr {$first + $pitch * ([llength $south] - 1)}]
if {$first < 0 || $last > [[$block getDieArea] xMax]} {
  error "[llength $south] south pins at $south_pitch um do not fit the die"
}
set pin_depth 0.27
set x $first
foreach pin $south {
  place_pin -pin_name $pin -layer $south_layer -location [list [expr {double($x) / $dbu}] [expr {$pin_depth / 2}]] \
    -pin_size [list 0.018 $pin_depth]
  incr x $pitch
}

# west pins from the south end up, on the M4 tracks
set west [port_bits $west_pins]
set pitch [expr {round($west_pitch * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set y [expr {(round($west_first * $dbu) - $track_offset) / $track * $track + $track_offset}]
foreach pin $west {
  place_pin -pin_name $pin -layer $west_layer -location [list [expr {$pin_depth / 2}] [expr {double($y) / $dbu}]] \
    -pin_size [list $pin_depth 0.024]
  incr y $pitch
}

# every port placed by the lists above
set placed [llength [concat $south $west]]
if {$placed != [llength [$block getBTerms]]} {
  error "the pin lists name $placed of [llength [$block getBTerms]] ports"
}

write_db $build/macros.odb
