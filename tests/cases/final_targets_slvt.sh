# target: targets-tex_l1-final
# expect: check_targets slvt: .*FAIL
# the final top's database with cells swapped to their SLVT twins until 30 % of them are SLVT
mkdir -p "$CASE_DIR/tex_l1"
cat > "$CASE_DIR/edit.tcl" <<'TCL'
read_db $::env(TARGETS_FINAL_DIR)/tex_l1/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  incr slvt [string match *_SL [$master getName]]
}
foreach inst $cells {
  if {$slvt >= 0.30 * [llength $cells]} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name _SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
}
puts stderr "$slvt of [llength $cells] cells SLVT"
write_db $::env(CASE_DIR)/tex_l1/final.odb
TCL
env $ROUTER "$CASE_DIR/edit.tcl" >&2
echo "TARGETS_FINAL_DIR=$CASE_DIR"
