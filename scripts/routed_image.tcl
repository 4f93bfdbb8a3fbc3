# openroad -exit scripts/routed_image.tcl with DEF_FILE, IMAGE_FILE and BLOCK_LEFS set
source flow/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Signal wires on M2 to M7 over the cells and blocks, without the supply grid and the fill. The viewer
# leaves out what is less than a few pixels wide, so the picture is drawn wide and scaled down afterwards.
set options {}
foreach layer {M1 M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -width 4000 {*}$options $::env(IMAGE_FILE)
