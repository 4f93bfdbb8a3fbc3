# target: targets-tex_l1
# expect: check_targets channel: .*FAIL
# the top's database with u_bank1 moved 3 um east, which widens its west channel by as much
mkdir -p "$CASE_DIR/tex_l1"
cat > "$CASE_DIR/edit.tcl" <<'TCL'
read_db $::env(TARGETS_DIR)/tex_l1/$::env(TARGETS_STAGE_tex_l1).odb
set block [ord::get_db_block]
set bank [$block findInst u_bank1]
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
$bank setPlacementStatus $status
write_db $::env(CASE_DIR)/tex_l1/$::env(TARGETS_STAGE_tex_l1).odb
TCL
env $ROUTER "$CASE_DIR/edit.tcl" >&2
echo "TARGETS_DIR=$CASE_DIR"
