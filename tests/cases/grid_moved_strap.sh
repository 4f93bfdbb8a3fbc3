# target: grid-check-bank-final
# expect: grid_check tex_bank: FAIL
# the final bank's routed database with one M5 strap of VDD moved 0.144 um east
mkdir -p "$CASE_DIR/tex_bank"
cat > "$CASE_DIR/edit.tcl" <<'TCL'
read_db $::env(GRID_CHECK_FINAL)/tex_bank/final.odb
set block [ord::get_db_block]
set strap NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {$strap eq "NULL" && ![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
      set strap $box
      set strap_wire $swire
    }
  }
}
set shift [expr {round(0.144 * [$block getDbUnitsPerMicron])}]
odb::dbSBox_create $strap_wire [$strap getTechLayer] [expr {[$strap xMin] + $shift}] [$strap yMin] \
  [expr {[$strap xMax] + $shift}] [$strap yMax] STRIPE
odb::dbSBox_destroy $strap
write_db $::env(CASE_DIR)/tex_bank/final.odb
TCL
env $ROUTER "$CASE_DIR/edit.tcl" >&2
echo "GRID_CHECK_FINAL=$CASE_DIR"
