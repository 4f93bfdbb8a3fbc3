# run by the router with LEVEL and BUILD_DIR set; STAGE names the database (final by default), or
# TARGETS_DB gives its path
set level $::env(LEVEL)
source flow/$level.tcl
set database $::env(BUILD_DIR)/final.odb
if {[info exists ::env(STAGE)]} {
  set database $::env(BUILD_DIR)/$::env(STAGE).odb
}
if {[info exists ::env(TARGETS_DB)]} {
  set database $::env(TARGETS_DB)
}
if {![file exists $database]} {
  error "check_targets: no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# targets of the specification
set max_slvt 28.0
set max_channel 12.0
set aspect_ratio 1.3
set max_utilization 55.0

set failures 0
proc verdict {name value limit pass} {
  puts "check_targets $name: $value, limit $limit: [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Sort the instances. Fill, decap, taps and row ends carry no logic and are left out of the cell count;
# tie cells are counted.
set macros {}
set banks {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    if {$name in $blocks} {
      lappend banks $inst
    }
  } elseif {$name in $fill_cells || [string match TAPCELL* $name] ||
            [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical $inst
  } else {
    lappend cells $inst
  }
}

# SLVT share of the standard cells, and for information with fill, decap and taps counted as well
proc slvt_count {insts} {
  set count 0
  foreach inst $insts {
    incr count [string match *_SL [[$inst getMaster] getName]]
  }
  return $count
}
if {![llength $cells]} {
  error "check_targets: $database holds no standard cells"
}
set slvt [slvt_count $cells]
set share [expr {100.0 * $slvt / [llength $cells]}]
verdict slvt [format "%.1f %% of %d cells (%d SLVT)" $share [llength $cells] $slvt] "$max_slvt %" [expr {$share <= $max_slvt}]
set all [concat $cells $physical]
puts [format "check_targets note: %.1f %% SLVT if the %d fill, decap and tap cells were counted too" \
  [expr {100.0 * ($slvt + [slvt_count $physical]) / [llength $all]}] [llength $physical]]

if {$level eq "tex_bank"} {
  # utilization as standard-cell area over the core less the macros
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set core [$block getCoreArea]
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set figure [format "%.1f %% (%.1f um2 of cells in %.1f um2 of core less macros)" $utilization $cell_area $free_area]
  # The specification measures utilization on the detail-placed bank, before the clock tree and hold
  # repair; on a later database the figure is only reported.
  if {[file rootname [file tail $database]] eq "detail_place"} {
    verdict utilization $figure "$max_utilization %" [expr {$utilization <= $max_utilization}]
  } else {
    puts "check_targets note: utilization $figure on this database, judged on the detail-placed one"
  }
} else {
  # Channels between neighbouring banks: for each bank, the gap to the nearest bank east of it whose
  # rows overlap its own, and to the nearest one north of it whose columns overlap.
  if {[llength $banks] < 2} {
    error "check_targets: [llength $banks] instances of $blocks in $database, so no channel to measure"
  }
  set channels {}
  foreach inst $banks {
    set box [$inst getBBox]
    set east {}
    set north {}
    foreach other $banks {
      set other_box [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend east [list [expr {[$other_box xMin] - [$box xMax]}] [$other getName]]
      }
      if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        lappend north [list [expr {[$other_box yMin] - [$box yMax]}] [$other getName]]
      }
    }
    foreach neighbours [list $east $north] {
      if {[llength $neighbours]} {
        lassign [lindex [lsort -integer -index 0 $neighbours] 0] gap name
        lappend channels [list [microns $gap] "[$inst getName]-$name"]
      }
    }
  }
  if {![llength $channels]} {
    error "check_targets: no two banks face each other in $database"
  }
  set widest [lindex [lsort -real -index 0 $channels] end]
  set detail [join [lmap channel [lsort -index 1 $channels] { format "%s %.3f" [lindex $channel 1] [lindex $channel 0] }] ", "]
  verdict channel [format "widest %.3f um (%s)" {*}$widest] "$max_channel um" [expr {[lindex $widest 0] <= $max_channel}]
  puts "check_targets note: channels $detail um"

  # The outline's aspect ratio. Its height is a whole number of rows, so it can miss the width over the
  # ratio by half a row; one row of height is allowed.
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set ratio [expr {$width / $height}]
  set tolerance [expr {$aspect_ratio * $row_height / $height}]
  verdict aspect_ratio [format "%.4f (%.3f x %.3f um)" $ratio $width $height] \
    [format "%.1f within %.4f, one row of %.3f um" $aspect_ratio $tolerance $row_height] \
    [expr {abs($ratio - $aspect_ratio) <= $tolerance}]
}

if {$failures} {
  error "check_targets: $failures targets missed in $database"
}
puts "check_targets: every target met in $database"
