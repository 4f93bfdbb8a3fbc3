# A clock tree built level by level from the sinks up. Each level splits its loads in halves across the
# longer side of their spread, until every group fits the level's fanout, and puts one buffer at the center
# of each group. A clock gate stands in for a buffer: its own loads get levels of their own first, and its
# clock pin then joins the main tree at the level that its depth gives, so that every register sees the same
# number of stages from the root.

# a load as {iterm x y}, at its pin's center in database units
proc clock_load {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $iterm $x $y
}

# Groups of at most limit loads and at most span across (width and height together, in database units), of
# nearly equal size, by halves across the longer side.
proc clock_groups {loads limit span} {
  set count [llength $loads]
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && ($count == 1 || $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  concat [clock_groups [lrange $sorted 0 $first-1] $limit $span] [clock_groups [lrange $sorted $first end] $limit $span]
}

# the point nearest (x, y) that lies clear of every macro and block, with a margin
proc clock_clear_point {x y} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set core [$block getCoreArea]
      set best {}
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance mx my
        if {$mx >= [$core xMin] && $mx <= [$core xMax] && $my >= [$core yMin] && $my <= [$core yMax]} {
          set best [list $mx $my]
          break
        }
      }
      if {$best ne {}} {
        lassign $best x y
      }
    }
  }
  list $x $y
}

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  lassign [clock_clear_point $x $y] x y
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc clock_attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# One level: a buffer for each group, at the center of the group's spread. Returns the buffers' inputs as
# the next level's loads.
proc clock_level {loads limit span master prefix} {
  set next {}
  set index 0
  set span [expr {round($span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach group [clock_groups $loads $limit $span] {
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set inst [clock_buffer ${prefix}_[incr index] $master $x $y]
    lappend ::clock_level_nodes [list $::clock_level_now [$inst getName]]
    set net [[$inst findITerm Y] getNet]
    foreach load $group {
      clock_attach [lindex $load 0] $net
    }
    lappend next [clock_load [$inst findITerm A]]
  }
  return $next
}

proc clock_level_setting {values level} {
  lindex $values [expr {min($level, [llength $values]) - 1}]
}

# Every node of the trees that the procs below build, as {level name}, for the balance.
set clock_level_nodes {}
set clock_level_now 1

# The tree under a net: sinks are {iterm level} pairs, a register pin at level 1; gates are clock gate
# instances, each given levels of its own under its output. Fanouts, spans (in um) and masters are lists by
# level, the last entry standing for every level above. Returns the last level's single load, which the caller drives.
proc build_clock_levels {sinks gates fanouts spans masters prefix} {
  set waiting {}
  foreach sink $sinks {
    lassign $sink iterm level
    dict lappend waiting $level [clock_load $iterm]
  }
  foreach gate $gates {
    set gate_name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      clock_load $iterm
    }]
    set level 1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ::clock_level_now $level
    while {[llength [clock_groups $loads [clock_level_setting $fanouts $level] \
        [expr {round([clock_level_setting $spans $level] * $dbu)}]]] > 1} {
      set loads [clock_level $loads [clock_level_setting $fanouts $level] [clock_level_setting $spans $level] \
        [clock_level_setting $masters $level] ${prefix}_gate_${gate_name}_$level]
      incr level
      set ::clock_level_now $level
    }
    foreach load $loads {
      clock_attach [lindex $load 0] $output
    }

    # The gate moves to the center of what it drives, so that the long wire to a spread register group runs
    # ahead of it on the tree's buffers instead of behind it on the gate.
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    lassign [clock_clear_point [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] x y
    set cell [$gate getMaster]
    $gate setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
    lappend ::clock_level_nodes [list $level [$gate getName]]
    dict lappend waiting [expr {$level + 1}] [clock_load [$gate findITerm CLK]]
  }

  set top [tcl::mathfunc::max {*}[dict keys $waiting]]
  set ::clock_level_now 1
  set loads {}
  set level 1
  while {1} {
    if {[dict exists $waiting $level]} {
      set loads [concat $loads [dict get $waiting $level]]
    }
    if {[llength $loads] <= 1 && $level >= $top} {
      break
    }
    set loads [clock_level $loads [clock_level_setting $fanouts $level] [clock_level_setting $spans $level] \
      [clock_level_setting $masters $level] ${prefix}_$level]
    incr level
    set ::clock_level_now $level
  }
  puts "clock levels $prefix: [expr {$level - 1}] levels above the registers, [llength $gates] gates"
  return [lindex $loads 0]
}

# the clock pins under a node of the tree, through the tree's buffers and gates
proc clock_node_sinks {name} {
  set block [ord::get_db_block]
  set nodes [lmap node $::clock_level_nodes { lindex $node 1 }]
  set sinks {}
  set pending [list [$block findInst $name]]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] getName] in $nodes} {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_sample {items count} {
  set step [expr {max(1, [llength $items] / $count)}]
  set sample {}
  for {set index 0} {$index < [llength $items]} {incr index $step} {
    lappend sample [lindex $items $index]
  }
  return $sample
}

# the mean arrival at the timer's pins, or nothing where the clock reaches none of them
proc clock_sample_arrival {pins scene clock} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene $clock]
    if {$time ne {}} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# the timer's pin of an iterm
proc clock_timer_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the clock pins of the registers that drive the data inputs of the instances under the pins, as the
# timer's pins
proc clock_driver_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    set inputs [get_pins -quiet -filter "direction == input && is_clock == false" $name/*]
    if {![llength $inputs]} {
      continue
    }
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $pin is_port]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# From the top level down to the lowest level given, each node of the tree takes the size that brings the
# registers under it, as sampled, nearest
# the mean of the registers elsewhere, at the slow and the fast corner together, and keeps its size unless
# another gains half a ps. A node over every register has nothing to be balanced against and stays as built.
# Sizes are the cells that each kind of node may take: buffers, and clock gates of the same function. Leads
# give nodes that are to come early, as {pattern lead reference}: the name pattern, how early at each corner,
# and whether against the registers elsewhere (mean) or the registers that drive the data inputs of what the
# node clocks (drivers).
proc balance_clock_levels {clock buffer_sizes gate_sizes leads {lowest 1} {sample_count 4}} {
  set block [ord::get_db_block]
  set everything {}
  set references {}
  set sink_names {}
  foreach node $::clock_level_nodes {
    lassign $node level name
    set sinks [clock_node_sinks $name]
    dict set sink_names $name [lmap iterm $sinks { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    dict set samples $name [lmap iterm [clock_sample $sinks $sample_count] { clock_timer_pin $iterm }]
    set led 0
    foreach {pattern lead reference} $leads {
      if {[string match $pattern $name]} {
        set led 1
        if {$reference eq "drivers"} {
          dict set references $name [clock_sample [clock_driver_pins $sinks] 32]
        }
      }
    }
    if {$level == 1 && !$led} {
      set iterm [lindex $sinks 0]
      dict set everything [string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [clock_timer_pin $iterm]
    }
  }

  # the reference registers under each node
  foreach node $::clock_level_nodes {
    set name [lindex $node 1]
    dict set under $name [lmap sink [dict get $sink_names $name] { if {[dict exists $everything $sink]} { set sink } else continue }]
  }

  set changed 0
  set current_level {}
  foreach node [lsort -integer -decreasing -index 0 $::clock_level_nodes] {
    lassign $node level name
    if {$level < $lowest} {
      continue
    }
    if {$level ne $current_level} {
      set current_level $level
      foreach scene {slow fast} {
        set total 0.0
        set count 0
        dict for {pin_name pin} $everything {
          set time [clock_arrival $pin $scene $clock]
          if {$time ne {}} {
            dict set arrivals $scene $pin_name $time
            set total [expr {$total + $time}]
            incr count
          }
        }
        dict set totals $scene [list $total $count]
      }
    }
    if {[clock_sample_arrival [dict get $samples $name] slow $clock] eq {}} {
      continue
    }

    # the mean of the registers elsewhere, at each corner
    set aim {}
    foreach scene {slow fast} {
      lassign [dict get $totals $scene] total count
      foreach pin_name [dict get $under $name] {
        if {[dict exists $arrivals $scene $pin_name]} {
          set total [expr {$total - [dict get $arrivals $scene $pin_name]}]
          incr count -1
        }
      }
      if {$count > 0} {
        dict set aim $scene [expr {$total / $count}]
      }
    }
    if {[dict size $aim] < 2} {
      continue
    }
    foreach {pattern lead reference} $leads {
      if {[string match $pattern $name]} {
        foreach scene {slow fast} {
          set base [dict get $aim $scene]
          if {[dict exists $references $name]} {
            set drivers [clock_sample_arrival [dict get $references $name] $scene $clock]
            if {$drivers ne {}} {
              set base $drivers
            }
          }
          dict set aim $scene [expr {$base - [dict get $lead $scene]}]
        }
      }
    }

    set inst [$block findInst $name]
    set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
    set original [[$inst getMaster] getName]
    set best {}
    foreach size [concat [list $original] $sizes] {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set error 0.0
      foreach scene {slow fast} {
        set error [expr {$error + abs([clock_sample_arrival [dict get $samples $name] $scene $clock] - [dict get $aim $scene])}]
      }
      if {$best eq {} || $error < [lindex $best 0] - 0.5} {
        set best [list $error $size]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    if {[lindex $best 1] ne $original} {
      incr changed
    }
  }
  puts "clock levels balanced: $changed of [llength $::clock_level_nodes] nodes resized"
}

# Twice the width and spacing on the named clock nets, which halves their resistance. The long upper nets
# of a tree are common to every register below them, so the rule changes no skew, only the insertion and
# the share of it that is wire.
proc widen_clock_nets {names} {
  if {[[ord::get_db_block] findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -width *2 -spacing *2
  }
  foreach name $names {
    assign_ndr -ndr clock_double -net $name
  }
  puts "clock nets at twice the width: [llength $names]"
}
