# target: port-slacks-tex_bank
# expect: port_slacks fill \(fill_\*\): input delay 700 ps .*FAIL \(setup slack negative\)
# The bank's constraints with 700 ps of input delay on the fill port in place of 150, more than the fill
# paths' setup slack at SS.
mkdir -p "$CASE_DIR/constraints" "$CASE_DIR/tex_bank"
cp constraints/tex_bank_*.sdc "$CASE_DIR/constraints/"
sed -i 's/-max 150 \$fill_inputs/-max 700 $fill_inputs/' "$CASE_DIR/constraints/tex_bank_func.sdc"
grep -q -- '-max 700 \$fill_inputs' "$CASE_DIR/constraints/tex_bank_func.sdc"
ln -s "$TARGETS_DIR/tex_bank/final.odb" "$TARGETS_DIR/tex_bank/final.spef" "$CASE_DIR/tex_bank/"
echo "PORT_SLACKS_DIR=$CASE_DIR PORT_SLACKS_STAGE=final PORT_SLACKS_SDC_DIR=$CASE_DIR/constraints"
