source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_constraints $sdc_file
check_constraints $build/floorplan_check_setup.rpt

# The floorplan is the base revision's, read from its grid DEF. The reader places only cells and pins
# that the design already has, so the supply nets with their pins and the taps are made first, under the
# base's names.
set base_def $::env(BASE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
}

# taps, every component of the DEF that the netlist lacks
set channel [open $base_def]
set in_components 0
set taps {}
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    set master [$db findMaster $master]
    if {$master eq "NULL" || [$master getType] ne "CORE_WELLTAP"} {
      error "$name of $base_def is neither in the netlist nor a tap"
    }
    lappend taps [odb::dbInst_create $block $master $name]
  }
}
close $channel
puts "taps made: [llength $taps]"

read_def -floorplan_initialize $base_def

# DEF has no core area, so the core is set from the settings, as the base's floorplan set it.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMax] != round($die_width * $dbu) || [$die yMax] != round($die_height * $dbu)} {
  error "the base's die ([$die xMax] by [$die yMax]) is not that of the settings"
}
$block setCoreArea [odb::new_Rect [expr {round($core_margin_x * $dbu)}] [expr {round($core_margin_y * $dbu)}] \
  [expr {round(($die_width - $core_margin_x) * $dbu)}] [expr {round(($die_height - $core_margin_y) * $dbu)}]]
set_routing_layers -signal ${min_layer}-${max_layer}

# supply connections, as the base's power stage made them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# every macro, tap and pin placed by the base's floorplan
source flow/macro_place.tcl
check_macros
set unplaced {}
foreach inst $taps {
  if {![$inst isFixed]} {
    lappend unplaced [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] taps or pins are not placed by the base's floorplan, first [lrange $unplaced 0 4]"
}
puts "rows [llength [$block getRows]], pins [llength [$block getBTerms]], taps [llength $taps]"

write_db $build/floorplan.odb
