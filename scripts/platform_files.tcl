# prints the platform's files of one kind for scripts outside the router: lef (technology, cells and
# memories) or gds (cells)
source flow/platform.tcl
switch [lindex $argv 0] {
  lef {
    puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "]
  }
  gds {
    puts [join [lmap flavor {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }] " "]
  }
  lyt {
    puts $platform_dir/KLayout/asap7.lyt
  }
}
