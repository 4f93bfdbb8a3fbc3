# target: targets-tex_bank
# expect: check_targets scan_chains: 5 traced .*FAIL
# the bank's database with the SI pin of one chained flop cut off, which leaves its chain open there
mkdir -p "$CASE_DIR/tex_bank"
cat > "$CASE_DIR/edit.tcl" <<'TCL'
read_db $::env(TARGETS_DIR)/tex_bank/$::env(TARGETS_STAGE_tex_bank).odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    puts stderr "SI of [$inst getName] cut from [[$si getNet] getName]"
    $si disconnect
    break
  }
}
write_db $::env(CASE_DIR)/tex_bank/$::env(TARGETS_STAGE_tex_bank).odb
TCL
env $ROUTER "$CASE_DIR/edit.tcl" >&2
echo "TARGETS_DIR=$CASE_DIR"
