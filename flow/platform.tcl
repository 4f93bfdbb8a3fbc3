set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# memories
set macro_names {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64 fakeram7_128x64}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# cell libraries by corner, LVT first since it is the main flavor
proc corner_libs {corner} {
  set files {}
  foreach flavor {LVT RVT SLVT} {
    lappend files $::lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# The platform's barred cells, the one flop without a scan twin, and the scan flops, which the flow
# swaps in itself after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7*}

# The delay cells fall under the bar above, but hold repair takes them: each gives two to three times the
# delay of the smallest buffer, so a hold miss takes fewer cells.
set hold_cells {}
foreach flavor {L R} {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$flavor
  }
}


# the delay cell that the eco puts ahead of a register pin that the hold repair left under its margin, and
# the setup slack (ps) that such a pin must have
set hold_mend_cell HB1xp67_ASAP7_75t_R
set hold_mend_setup 60
