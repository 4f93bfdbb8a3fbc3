# target: targets-tex_bank-final-placed
# expect: check_targets utilization: (5[6-9]|[6-9][0-9])\.[0-9] %.*FAIL
# the final bank's placed database with 1,500 flops more, some 5 % of its free area
mkdir -p "$CASE_DIR/tex_bank"
cat > "$CASE_DIR/edit.tcl" <<'TCL'
read_db $::env(TARGETS_FINAL_DIR)/tex_bank/detail_place.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
for {set index 0} {$index < 1500} {incr index} {
  odb::dbInst_create $block $master extra_flop_$index
}
write_db $::env(CASE_DIR)/tex_bank/detail_place.odb
TCL
env $ROUTER "$CASE_DIR/edit.tcl" >&2
echo "TARGETS_FINAL_DIR=$CASE_DIR"
