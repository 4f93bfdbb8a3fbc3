# every supply pin on its net, every supply one connected grid, and every macro joined to the grid through
# vias onto its own supply pins, for both nets
proc check_supplies {build} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are open, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/power_$net.rpt
  }

  # vias by net and by the layer below them
  set vias {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [list $net [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[[$inst getITerm $mterm] getNet] getName]
      set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set count 0
      foreach via $vias {
        lassign $via name bottom x0 y0 x1 y1
        if {$name eq $net && $bottom eq $layer && $x0 >= [$outline xMin] && $x1 <= [$outline xMax] &&
            $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
          incr count
        }
      }
      if {!$count} {
        lappend open [$inst getName]/$net
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] macro supply pins do not reach the grid, first [lrange $open 0 4]"
  }
}
