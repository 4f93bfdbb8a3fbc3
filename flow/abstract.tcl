source flow/setup.tcl
set view_stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
read_db $build/$view_stage.odb

# signal pins, the supply straps as supply pins, and each layer in use blocked over the whole block; the
# abstract goes beside the database unless VIEW_FILE names another place
set lef $build/$level.lef
if {[info exists ::env(VIEW_FILE)]} {
  set lef $::env(VIEW_FILE)
}
write_abstract_lef -bloat_occupied_layers $lef

# The abstract also blocks the threshold-voltage implant layers, which mean nothing to the top's router, so
# its obstructions keep the metal layers alone.
set text [read [set channel [open $lef]]]
close $channel
set kept {}
set keep 1
set in_obstructions 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
    set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING"}]
  }
  if {$keep || !$in_obstructions} {
    lappend kept $line
  }
}
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel
