set stage_corners {slow fast}
source flow/setup.tcl
read_db $build/detail_route.odb
read_guides $build/global_route.guide
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
unset_dont_use $hold_cells
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${clock_min_layer}-${max_layer}
set_global_routing_layer_adjustment ${min_layer}-${max_layer} $route_adjustment
run_hooks route_layers

# parasitics of the routed wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach stage_corner $stage_corners {
  read_spef -corner $stage_corner $build/eco.spef
}

proc slack_line {label} {
  puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
slack_line "before the eco"

# Threshold swaps and the removal of buffers that hold no longer needs, on the paths that miss setup on
# the routed wires. Cells keep their places. Every net whose cells or connections changed is routed
# again, and hold is checked after.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set block [ord::get_db_block]
set before [net_pins $block]
remove_fillers
global_route -start_incremental

# Where the level asks for it, the banks' clock branch is sized once more on the routed wires, against the
# final stage's aim of the top registers' mean (flow/tex_l1_bank_clock.tcl). Its nets are routed again with
# the eco's own.
if {[info exists eco_bank_clock_tune] && $eco_bank_clock_tune} {
  source flow/clock_report.tcl
  source flow/tex_l1_bank_clock.tcl
  set bank_clock_aim 0
  set bank_insertion [read_bank_insertion $build/bank_insertion.txt]
  report_bank_clocks $build/eco_clock.rpt $bank_insertion
  tune_bank_clocks $bank_insertion {}
  report_bank_clocks $build/eco_clock.rpt $bank_insertion
}

repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $eco_setup_margin

# The router's timer reads a level's output ports some 30 ps worse than the sign-off, and the swap repair
# gives up at them, so where the level asks for it the repair runs once more with the output ports left out,
# for the paths between registers and from the inputs. The exception lasts for this repair only.
if {$eco_swap_internal} {
  set_false_path -to [all_outputs]
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $eco_setup_margin
  unset_path_exceptions -to [all_outputs]
}

# power recovery where the level asks for it, within the setup margin
if {$eco_recover_power} {
  repair_timing -recover_power 100 -match_cell_footprint -skip_cell_moves -setup_margin $eco_setup_margin
}

# Where a level allows it, cells on paths that still miss are sized up as well. Their neighbours make room
# in the detailed placement before routing.
if {[info exists eco_size_up] && $eco_size_up && [worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -sequence {vt_swap size} -skip_size_down -skip_last_gasp -skip_cell_moves \
    -setup_margin $eco_setup_margin
}

# Hold buffers that a path missing setup passes, and whose output keeps more hold slack than such a buffer
# takes at the fast corner, came from an earlier stage's wires and are taken out again. The functional
# constraints hold scan_en at 0, which leaves the shift paths untimed, so the screens below and the hold
# repair after them run with scan_en free.
unset_case_analysis [get_ports scan_en]
set removable {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match hold* $name] && [get_property $pin direction] eq "output" && $name ni $removable} {
      lappend removable $name
    }
  }
}

# one at a time, since each removal takes hold slack from the buffers behind it on the same path
set removed {}
foreach name $removable {
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  if {[get_property $output slack_min] > $eco_hold_keep} {
    remove_buffers $name
    lappend removed $name
  }
}
puts "eco: [llength $removed] of [llength $removable] hold buffers on paths that miss setup taken out: $removed"

# Every other hold buffer goes through the same screen, those with the most slack first. The stages before
# placed them on estimated wires, which read hold worse than the routed ones.
# A buffer whose two nets together span a long wire also repeats the signal, and taking it out would leave
# one driver on the whole wire, so it stays.
proc pins_span {inst} {
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $inst] {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      lassign [[[sta::sta_to_db_pin $other] getBBox] ll] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc take_out_unneeded {} {
  set screened {}
  foreach inst [get_cells -quiet hold*] {
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    set slack [get_property $output slack_min]
    if {$slack > $::eco_hold_keep && [pins_span $inst] < $::eco_hold_span} {
      lappend screened [list $slack [get_full_name $inst]]
    }
  }
  set unneeded 0
  foreach entry [lsort -real -decreasing -index 0 $screened] {
    set name [lindex $entry 1]
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    if {[get_property $output slack_min] > $::eco_hold_keep} {
      remove_buffers $name
      incr unneeded
    }
  }
  puts "eco: $unneeded of [llength $screened] further hold buffers with more than $::eco_hold_keep ps of hold slack taken out"
}
if {!$hold_on_routes} {
  take_out_unneeded
}

# Slew on the routed wires, with scan_en still free. The functional constraints hold scan_en at 0, so
# every stage before saw the scan enable tree as a constant: the setup repair on the global routes sized
# its upper buffers down for area, and the routes then ran longer than the global routes had read. In
# clean run 3 a BUFx2 drove 16 of the tree's buffers over 245 um of wire, 0.47 ns at SS against the limit
# of 0.32, and the flow's report, with scan_en at 0, did not see it. A design repair here buffered the
# long fill bus into the far bank as well and cost 45 ps of setup. So each driver of a net over the limit
# is sized up instead, in its own threshold flavor and function, by up to three steps; a net that is
# still over then gets a buffer halfway to the loads that are over. Every net keeps 5% of the limit in
# hand, since the flow's extraction reads slews a little under the sign-off's.

# the driving cell of each net with a pin over the limit, and those pins
proc slew_misses {} {
  set report $::build/eco_slew.rpt
  report_check_types -max_slew -violators -digits 1 > $report
  set text [read [set channel [open $report]]]
  close $channel
  set misses {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "eco: unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco: slew over the limit at $name, whose net has no driving cell"
    }
    if {[get_full_name $driver] ne $name} {
      dict lappend misses [get_full_name [get_cells -of_objects $driver]] $name
    } else {
      lappend ::slew_driver_misses $name
    }
  }
  return $misses
}

# A driver's own pin over the limit: its net's loads, as if each were over the limit. The eco takes these
# only once no load is over the limit, since a load's repair often mends its driver's pin too.
proc slew_driver_loads {} {
  set misses {}
  foreach name $::slew_driver_misses {
    set driver [get_pins $name]
    set net [get_nets -of_objects $driver]
    set loads [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] { get_full_name $pin }]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads [get_full_name $port]
    }
    dict lappend misses [get_full_name [get_cells -of_objects $driver]] {*}$loads
  }
  return $misses
}

# the next larger cell of the same function and flavor that the flow may use, or nothing
proc next_size {master} {
  regexp {_(\w+)$} $master -> flavor
  set cell [lindex [get_lib_cells */$master] 0]
  set area [get_property $cell area]
  set larger {}
  foreach cell [sta::find_equiv_cells $cell] {
    set name [get_name $cell]
    if {![string match *_$flavor $name] || [get_property $cell area] <= $area} {
      continue
    }
    set usable 1
    foreach pattern [lsearch -all -inline -not $::dont_use_cells SDF*] {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend larger [list [get_property $cell area] $name]
    }
  }
  return [lindex [lsort -real -index 0 $larger] 0 1]
}

proc pin_location {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  lassign [$box ll] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set_max_transition [expr {0.95 * [sta::max_slew_check_limit]}] [current_design]
set resized {}
set slew_buffers {}
set rounds 0
while {1} {
  set ::slew_driver_misses {}
  set misses [slew_misses]
  if {![dict size $misses]} {
    set misses [slew_driver_loads]
  }
  if {![dict size $misses]} {
    break
  }
  if {[incr rounds] > 12} {
    error "eco: slew still over the limit after 12 rounds: $misses"
  }
  dict for {inst pins} $misses {
    set master [get_property [get_cells $inst] ref_name]
    set larger [next_size $master]
    if {!([dict exists $resized $inst] && [llength [dict get $resized $inst]] >= 3) && $larger ne ""} {
      replace_cell $inst $larger
      dict lappend resized $inst $master
      continue
    }
    # a buffer halfway between the driver's pin on this net (a bank has many) and the loads that are over
    # the limit
    set first [get_pins -quiet [lindex $pins 0]]
    if {$first eq ""} {
      set first [get_ports [lindex $pins 0]]
    }
    set driver [get_pins -of_objects [get_nets -of_objects $first] -filter "direction == output"]
    lassign [pin_location [get_full_name $driver]] x0 y0
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
    set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    set ports [get_ports -quiet $pins]
    if {[llength $ports]} {
      insert_buffer -net [get_full_name [get_nets -of_objects [lindex $ports 0]]] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
    } else {
      insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name slew_buffer -net_name slew_net
    }
    lappend slew_buffers $inst
  }
}
set_max_transition [sta::max_slew_check_limit] [current_design]
puts "eco: [dict size $resized] drivers sized up for slew: [dict keys $resized]"
puts "eco: [llength $slew_buffers] buffers added for slew, behind: $slew_buffers"

set_case_analysis 0 [get_ports scan_en]

# Detailed placement of the changed cells, and the routes of every net whose cells or connections
# changed, then extraction at both corners.
proc route_changes {before label} {
  set block [ord::get_db_block]
  detailed_placement
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $changed nets changed"
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::build/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco detailed route violations: $violations"
  if {$violations > 0} {
    error "the eco's routing left $violations violations (see $::build/eco_drc.rpt)"
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/eco.spef
  foreach stage_corner $::stage_corners {
    read_spef -corner $stage_corner $::build/eco.spef
  }
  slack_line $label
}
route_changes $before "after the eco"

# The hold repair can leave a few endpoints under its margin (RSZ-0064): the final bank's shift link into
# u_miss_entries.miss_set[5] stayed at +1.1 ps at FF against 5. Each such register pin with setup to spare
# gets a delay cell of its own ahead of it, for up to three rounds; output ports are left to the sign-off,
# as below.
proc mend_hold {margin} {
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_ports -quiet [get_full_name $endpoint]] ne ""} {
        continue
      }
      if {[get_property $endpoint slack_max] > $::hold_mend_setup} {
        lappend pins $endpoint
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -load_pins $pin -buffer_cell $::hold_mend_cell -buffer_name hold_mend -net_name hold_mend_net
    }
    incr mended [llength $pins]
  }
  puts "eco: $mended delay cells ahead of register pins that the hold repair left under $margin ps"
}

# The threshold swaps also speed up cells that hold paths share. Where the routed wires leave hold under
# the level's margin, hold is repaired on them and routed again.
if {[worst_slack -min] < $hold_margin} {
  set before [net_pins $block]
  remove_fillers
  global_route -start_incremental

  # Where the level asks for it, the repair times the nets that it makes on their global routes, and every
  # other net on the same footing, since new nets with no wire at all read too fast and drew more buffers
  # than they needed on the top's long buses.
  if {[info exists eco_hold_on_global_routes] && $eco_hold_on_global_routes} {
    estimate_parasitics -global_routing
  }
  # The repair aims at the margin alone: by default it also keeps time in hand at ends that already meet
  # the margin, and on the base top's texel buses it put an HB2xp67 of 92 ps at FF ahead of registers that
  # met hold by 13 ps, 3,695 cells where 1,323 met the same margin (runs/012). Where the level gives a
  # setup margin for it, the repair keeps that much setup on the paths that it lengthens, and a second
  # repair then takes only the ends that still miss hold outright, whatever their setup.
  set hold_setup_margin 0
  if {[info exists eco_hold_setup_margin]} {
    set hold_setup_margin $eco_hold_setup_margin
  }
  proc repair_hold_once {margin setup_margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin $setup_margin
    if {$setup_margin > 0} {
      repair_timing -hold -hold_margin 0 -hold_missed_only
    }
  }
  repair_hold_once $hold_margin $hold_setup_margin

  # Shift paths are repaired under scan_en at 1, as on the global routes. With scan_en free the repair
  # also saw the scan enable tree as data and sized its buffers down for hold, past the slew limit.
  set_case_analysis 1 [get_ports scan_en]
  repair_hold_once $hold_margin $hold_setup_margin
  mend_hold $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  mend_hold $hold_margin
  route_changes $before "after the eco's hold repair"

  # More ends now sit near the margin, and the routes of the new cells move some of them under it: those
  # get a delay cell each, on the extracted wires, and are routed once more. On the global routes the top's
  # texel buses read hold up to 10 ps better than extracted, and ended at +0.0 ps.
  if {[worst_slack -min] < $hold_margin} {
    set before [net_pins $block]
    remove_fillers
    global_route -start_incremental
    set_case_analysis 1 [get_ports scan_en]
    mend_hold $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    mend_hold $hold_margin
    route_changes $before "after the eco's second hold mend"
  }

  # The repair reads the new nets without wires and inserts more than they need, so the screen runs once
  # more on the extracted wires, where the earlier stages repaired hold.
  if {!$hold_on_routes} {
    set before [net_pins $block]
    remove_fillers
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    take_out_unneeded
    set_case_analysis 0 [get_ports scan_en]
    route_changes $before "after the second screen"
  }
}
# Output ports are timed here against one register for both corners, the one nearest the mean at each,
# which can sit 10 ps off the mean at FF. The sign-off times each corner alone against its own mean, so a
# port's hold miss is only reported here and left to it; any other hold miss stops the flow.
set port_misses 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[get_ports -quiet $endpoint] eq ""} {
    error "the eco broke hold: [format %.1f [get_property $path slack]] ps at $endpoint"
  }
  incr port_misses
}
if {$port_misses} {
  puts [format "eco: hold under 0 at %d output ports against the reference register of both corners, %.1f ps at worst" \
    $port_misses [worst_slack -min]]
}

write_db $build/eco.odb
