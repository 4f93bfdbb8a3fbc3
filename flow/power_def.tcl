set build $::env(BUILD_DIR)
read_db $build/power.odb
set block [ord::get_db_block]

# The netlist's cells and nets are taken out, so that the DEF holds the floorplan alone: outline, rows,
# tracks, pins, blockages, the macros and taps, which are the only placed cells at this stage, and the
# supply wiring. The ports keep their nets, without loads.
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}
puts "cells left out: $removed, cells kept: [llength [$block getInsts]]"

write_def $build/power.def
