# openroad -exit scripts/layout_image.tcl with DEF_FILE and IMAGE_FILE set, and BLOCK_LEFS for hardened blocks
source flow/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

# Cells, macros and pins on M1 alone, without the supply grid. The viewer leaves out cells that are less
# than a few pixels tall, so the picture is drawn wide and scaled down afterwards.
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width 4000 {*}$options $::env(IMAGE_FILE)
