# run by the router with LEVEL (the top module), MODE, CORNER, NETLIST and SPEF of the top, BLOCK_NETLIST
# and BLOCK_SPEF of the hardened blocks and REPORT_DIR set; PARASITICS=estimate marks a top SPEF estimated
# from the placement, and CLOCKS=ideal a top without a clock tree
source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimate"}]
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
set sdc_file constraints/${level}_$mode.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set unannotated_limit 10
if {[info exists ::env(UNANNOTATED_LIMIT)]} {
  set unannotated_limit $::env(UNANNOTATED_LIMIT)
}
file mkdir $report_dir
set name ${mode}_$corner
set summary [open $report_dir/$name.txt w]
proc say {line} {
  puts $line
  puts $::summary $line
}

# every input present before anything is read
array set corner_code {slow SS fast FF}
if {![info exists corner_code($corner)]} {
  error "flat_timing: corner $corner is neither slow nor fast"
}
set inputs [list $::env(NETLIST) $::env(SPEF) $sdc_file]
if {[llength $blocks]} {
  lappend inputs $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: cannot read $file"
  }
}

# one corner's cells and memories; the blocks come as netlists, never by their views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner_code($corner)] $macro_libs] {
  read_liberty $lib
}
if {[llength $blocks]} {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(NETLIST)
if {[catch {link_design -hier $level} message]} {
  error "flat_timing: $level does not link, so some instance is unlinked: $message"
}

# Every block instance is its netlist, and every leaf cell has a timing model. The link gives each
# further instance of a module a copy named after the instance (tex_bank_u_bank1).
set block_instances {}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  set inst_name [get_full_name $inst]
  set reference [get_property $inst ref_name]
  set copies [lmap block $blocks { string cat ${block}_ [string map {/ _} $inst_name] }]
  if {$reference in $blocks || $reference in $copies} {
    if {[get_property $inst is_hierarchical]} {
      lappend block_instances $inst_name
    } else {
      lappend unlinked $inst_name
    }
  } elseif {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
set block_instances [lsort -dictionary $block_instances]
if {[llength $unlinked]} {
  error "flat_timing: [llength $unlinked] instances unlinked: [lrange $unlinked 0 9]"
}
if {[llength $blocks] && ![llength $block_instances]} {
  error "flat_timing: no instance of $blocks in $level"
}

say "flat_timing $level mode $mode corner $corner: [llength [get_cells -hierarchical *]] instances, block instances [expr {[llength $block_instances] ? [join $block_instances " "] : "none"}]"
if {$estimate} {
  say "flat_timing note: the top's parasitics are an estimate from its placement"
}
if {$ideal} {
  say "flat_timing note: the clocks are ideal at every level, since the top has no clock tree"
}

# Parasitics, the top's from its SPEF and each block's from the block's SPEF under its instance path.
# A net that the file does not name keeps none, which the count below shows.
utl::teeStringBegin
read_spef $::env(SPEF)
foreach inst $block_instances {
  read_spef -path $inst $::env(BLOCK_SPEF)
}
set spef_messages [regexp -all -inline -line {^\[WARNING .*$} [utl::teeStringEnd]]
foreach message [lrange $spef_messages 0 9] {
  say "flat_timing spef warning: $message"
}

# Drivers without parasitics. One whose net has no load, or that holds a constant from a tie cell,
# changes no delay, so it is counted apart.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::redirectStringEnd]
set missing {}
set partial {}
set unloaded 0
set constant 0
set list missing
foreach line [split $text \n] {
  if {[regexp {Found (\d+) partially unannotated} $line]} {
    set list partial
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  set tied 0
  if {[llength $pin]} {
    set tied [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $pin_name]
  }
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads == 0} {
    incr unloaded
  } elseif {$tied} {
    incr constant
  } else {
    lappend $list $pin_name
  }
}
set parasitics_ok [expr {[llength $missing] + [llength $partial] <= $unannotated_limit}]
say "flat_timing parasitics: [llength $missing] driven nets without parasitics, [llength $partial] with them in part, limit $unannotated_limit in all ([llength $spef_messages] warnings; $unloaded drivers without a load and $constant constant ones left out): [expr {$parasitics_ok ? "PASS" : "FAIL"}]"
if {[llength $missing] || [llength $partial]} {
  say "flat_timing unannotated: [join [lrange [concat $missing $partial] 0 9] " "]"
}

# Constraints of the mode. The derates are those of the sign-off and the SDC sets them again; the port
# budgets count from the mean clock arrival once the trees are propagated.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set ::clock_tree_built [expr {!$ideal}]
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [regexp -all -inline -line {^\[WARNING STA-(?!1122\]|3366\])\d+\].*$} [utl::teeStringEnd]]
foreach message $sdc_messages {
  say "flat_timing sdc warning: $message"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
  say [format "flat_timing clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}

# slack of the whole hierarchy
set setup [worst_slack -max]
set wns [expr {min(0.0, $setup)}]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set setup_ok [expr {$wns >= 0}]
set hold_ok [expr {$hold >= 0}]
say [format "flat_timing setup %s %s: wns %.1f ps, tns %.1f ps, worst %.1f ps, %d failing endpoints: %s" $mode $corner \
  $wns $tns $setup [sta::endpoint_violation_count max] [expr {$setup_ok ? "PASS" : "FAIL"}]]
say [format "flat_timing hold %s %s: worst %.1f ps, %d failing endpoints: %s" $mode $corner $hold \
  [sta::endpoint_violation_count min] [expr {$hold_ok ? "PASS" : "FAIL"}]]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $report_dir/${name}_hold.rpt

# The worst paths that cross a block's boundary, one for each of the ten worst startpoints, with the
# levels that they pass: the top, or a block instance.
proc region {pin_name} {
  foreach inst $::block_instances {
    if {[string first $inst/ $pin_name] == 0} {
      return $inst
    }
  }
  return top
}
proc crossing_paths {side through} {
  set path_ends [find_timing_paths -path_delay $side -through $through -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set starts {}
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    if {[dict size $starts] == 10 || [dict exists $starts $start]} {
      continue
    }
    dict set starts $start 1
    set regions {}
    foreach point [get_property $path_end points] {
      set here [region [get_full_name [get_property $point pin]]]
      if {[lindex $regions end] ne $here} {
        lappend regions $here
      }
    }
    say [format "  %.1f %s: %s to %s" [get_property $path_end slack] [join $regions " > "] $start \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
if {[llength $block_instances]} {
  set through [get_pins [lmap inst $block_instances { string cat $inst/* }]]
  foreach side {max min} title {setup hold} {
    say "flat_timing worst $title paths across block boundaries (slack ps, levels, start, end)"
    crossing_paths $side $through
    report_checks -path_delay $side -through $through -format full_clock_expanded -digits 1 > $report_dir/${name}_${title}_crossing.rpt
  }
}

# Clock arrival at the registers, the mean of the early and late rising arrival as the port budgets count
# it, for the top's own registers and each block instance's apart; memories are left out.
proc arrival {pin clock} {
  utl::redirectStringBegin
  report_arrival -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}
proc spread {clock group times} {
  if {![llength $times]} {
    return
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "flat_timing clock %s %s: %d registers, insertion %.1f ps, skew %.1f ps (%.1f to %.1f)" \
    $clock $group [llength $times] $mean [expr {$high - $low}] $low $high]
  return $mean
}
if {$ideal} {
  say "flat_timing clock arrival: not measured, since the top has no clock tree"
} else {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    array unset times
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_property [$pin instance] ref_name] in $macro_names} {
        continue
      }
      set time [arrival $pin $clock_name]
      if {$time ne {}} {
        lappend times([region [get_full_name $pin]]) $time
      }
    }
    if {![array size times]} {
      say "flat_timing clock $clock_name: no register reached"
      continue
    }
    set top_mean [spread $clock_name "$level registers" [expr {[info exists times(top)] ? $times(top) : {}}]]
    set all_blocks {}
    foreach inst $block_instances {
      if {[info exists times($inst)]} {
        set mean [spread $clock_name "$inst registers" $times($inst)]
        lappend all_blocks {*}$times($inst)
        if {$top_mean ne ""} {
          say [format "flat_timing clock %s %s: mean %.1f ps from the top's" $clock_name $inst [expr {$mean - $top_mean}]]
        }
      }
    }
    if {[llength $all_blocks]} {
      spread $clock_name "registers of every block" $all_blocks
      spread $clock_name "registers of every level" [concat $all_blocks [expr {[info exists times(top)] ? $times(top) : {}}]]
    }
  }
}

set faults {}
foreach {ok fault} [list $parasitics_ok parasitics $setup_ok setup $hold_ok hold] {
  if {!$ok} {
    lappend faults $fault
  }
}
say "flat_timing result $mode $corner: [expr {[llength $faults] ? "FAIL ([join $faults ", "])" : "PASS"}]"
close $summary
if {[llength $faults]} {
  exit 1
}
