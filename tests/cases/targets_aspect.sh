# target: targets-tex_l1
# expect: check_targets aspect_ratio: .*FAIL
# the top's database with a die 10 um lower, which leaves the core and its rows as they were
mkdir -p "$CASE_DIR/tex_l1"
cat > "$CASE_DIR/edit.tcl" <<'TCL'
read_db $::env(TARGETS_DIR)/tex_l1/$::env(TARGETS_STAGE_tex_l1).odb
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 10 * [$block getDbUnitsPerMicron]}]]
write_db $::env(CASE_DIR)/tex_l1/$::env(TARGETS_STAGE_tex_l1).odb
TCL
env $ROUTER "$CASE_DIR/edit.tcl" >&2
echo "TARGETS_DIR=$CASE_DIR"
