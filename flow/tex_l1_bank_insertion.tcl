set stage_corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
read_db $build/final.odb

# The bank is timed as its views are written: its own constraints without the port driving cells, on the
# wires of its final extraction. A buffer of the top's tree drives the pin, so its slew is that of a strong
# cell a few microns away, close to the ideal edge taken here.
set source_sdc [read [set channel [open $sdc_file]]]
close $channel
set out $::env(BANK_INSERTION_FILE)
set view_sdc [file rootname $out].sdc
set channel [open $view_sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $source_sdc {}]
close $channel
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# insertion from the clock pin to the bank's registers at each corner: mean, earliest and latest
set channel [open $out w]
puts $channel "# corner mean earliest latest, in ps from the bank's clk pin to its registers"
foreach corner $stage_corners {
  set times {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $macro_names} {
      lappend times [clock_arrival $pin $corner clk]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%s %.1f %.1f %.1f" $corner $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts $channel $line
  puts "bank insertion $line ([llength $times] registers)"
}
close $channel
