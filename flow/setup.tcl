source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.tcl

# constraints of the main mode, unless a test names others
set sdc_file constraints/${level}_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# a constraint that matches nothing fails the stage
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $faults]} {
    error "constraints in $file do not apply as written:\n[join $faults \n]"
  }
}

# no unconstrained endpoint, unclocked register or loop
proc check_constraints {report} {
  check_setup -verbose > $report
  set text [read [set channel [open $report]]]
  close $channel
  set warnings [regexp -all -inline -line {^Warning: .*$} $text]
  if {[llength $warnings]} {
    error "check_setup (see $report):\n[join $warnings \n]"
  }
}
