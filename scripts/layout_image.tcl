# openroad -exit scripts/layout_image.tcl with DEF_FILE and IMAGE_FILE set
source flow/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.1 $::env(IMAGE_FILE)
