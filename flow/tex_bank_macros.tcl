source flow/setup.tcl
read_db $build/scan.odb
set block [ord::get_db_block]

source flow/macro_place.tcl

# data memories in two columns against the west and east edges, the west one mirrored to face the channel
set data [macros_of fakeram_256x128]
lassign [macro_size [lindex $data 0]] data_width data_height
set core_top [expr {$die_height - $core_margin_y}]
set east_x [expr {$die_width - $data_width}]
foreach name $data column {west west east east} row {1 0 1 0} {
  set y [expr {$core_top - (1 + $row) * $data_height - $row * $memory_gap}]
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
set y [expr {$tag_top - [llength $tags] * $tag_height - ([llength $tags] - 1) * $memory_gap}]
foreach name $tags {
  place_memory $name 0 $y MY
  set y [expr {$y + $tag_height + $memory_gap}]
}

# wait FIFO against the east edge of the south strip, pins west
set fifo [macros_of fakeregfile_64x64]
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
place_memory [lindex $fifo 0] [expr {$die_width - $fifo_width}] [expr {$tag_top - $fifo_height}] R0

check_macros

# Half-density strips beside the memory pins leave room for their hold buffers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    add_pin_keepout $inst
  }
}

# pins along the south edge, spread evenly over the tracks of the pin layer
set pins [port_bits $pin_order]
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
