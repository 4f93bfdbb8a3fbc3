# run by the router with LEVEL, GRID_DB (the database) and GRID_LIST (the list it writes) set; with
# GRID_REFERENCE, a list written before, it fails on any shape that only one of the two lists holds
set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a via counts where either of its metal layers is one of these
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
proc signal_layer {layer} {
  set number [$layer getRoutingLevel]
  expr {$number >= 1 && $number <= $::top_level}
}

set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[signal_layer [$via getBottomLayer]] || [signal_layer [$via getTopLayer]]} {
          lappend shapes "$name via [$via getName] $corners"
        }
      } elseif {[signal_layer [$box getTechLayer]]} {
        lappend shapes "$name wire [[$box getTechLayer] getName] [$box getWireShapeType] $corners"
      }
    }
  }

  # the router never wires a supply net, so any routed wire on one is a change
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    lappend shapes "$name routed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set shapes [lsort $shapes]
set channel [open $::env(GRID_LIST) w]
puts $channel [join $shapes \n]
close $channel
set layers "M1-$max_layer"
if {![llength $shapes]} {
  error "grid_check $level: no supply shapes on $layers in $::env(GRID_DB)"
}

# both lists sorted, so one pass finds what each lacks; without a reference the list is the result
set reference $shapes
if {[info exists ::env(GRID_REFERENCE)]} {
  set channel [open $::env(GRID_REFERENCE)]
  set reference [lsort [split [string trim [read $channel]] \n]]
  close $channel
}
set missing {}
set added {}
set i 0
set j 0
while {$i < [llength $reference] || $j < [llength $shapes]} {
  set old [lindex $reference $i]
  set new [lindex $shapes $j]
  if {$j >= [llength $shapes] || ($i < [llength $reference] && [string compare $old $new] < 0)} {
    lappend missing $old
    incr i
  } elseif {$i >= [llength $reference] || [string compare $old $new] > 0} {
    lappend added $new
    incr j
  } else {
    incr i
    incr j
  }
}
if {[llength $missing] || [llength $added]} {
  puts "grid_check $level: FAIL, against $::env(GRID_REFERENCE) on $layers [llength $missing] supply shapes are missing and [llength $added] are new"
  foreach shape [lrange $missing 0 4] {
    puts "grid_check $level: missing $shape"
  }
  foreach shape [lrange $added 0 4] {
    puts "grid_check $level: new $shape"
  }
  error "grid_check $level: the supply wiring differs from the base's"
}
if {[info exists ::env(GRID_REFERENCE)]} {
  puts "grid_check $level: PASS, [llength $shapes] supply shapes on $layers equal to $::env(GRID_REFERENCE)"
} else {
  puts "grid_check $level: [llength $shapes] supply shapes on $layers listed"
}
