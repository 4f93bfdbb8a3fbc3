# target: flat-timing-placed
# expect: flat_timing: tex_l1 does not link
# the bank's netlist under another module name, so that no bank instance of the top links
sed 's/^module tex_bank /module tex_bank_old /' "$FLAT_BANK_DIR/final.v" > "$CASE_DIR/final.v"
grep -q '^module tex_bank_old ' "$CASE_DIR/final.v"
echo "FLAT_BANK_NETLIST=$CASE_DIR/final.v"
