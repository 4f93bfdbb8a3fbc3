# target: targets-tex_bank
# expect: check_targets unchained_flops: 1 of .*FAIL
# the bank's database with one scan flop more on the core clock, its SI left open
mkdir -p "$CASE_DIR/tex_bank"
cat > "$CASE_DIR/edit.tcl" <<'TCL'
read_db $::env(TARGETS_DIR)/tex_bank/$::env(TARGETS_STAGE_tex_bank).odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set clock_net {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
set flop [odb::dbInst_create $block $master extra_scan_flop]
[$flop findITerm CLK] connect $clock_net
write_db $::env(CASE_DIR)/tex_bank/$::env(TARGETS_STAGE_tex_bank).odb
TCL
env $ROUTER "$CASE_DIR/edit.tcl" >&2
echo "TARGETS_DIR=$CASE_DIR"
