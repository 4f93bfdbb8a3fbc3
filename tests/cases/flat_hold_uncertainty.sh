# target: flat-timing-bank
# expect: flat_timing result func fast: FAIL \(hold\)
# The bank's constraints with 60 ps of hold uncertainty on the core clock in functional mode, more than
# the fast corner's hold margin.
mkdir -p "$CASE_DIR/constraints"
cp constraints/tex_bank_*.sdc "$CASE_DIR/constraints/"
sed -i 's/-hold 8 /-hold 60 /' "$CASE_DIR/constraints/tex_bank_func.sdc"
grep -q -- '-hold 60 ' "$CASE_DIR/constraints/tex_bank_func.sdc"
echo "FLAT_SDC_DIR=$CASE_DIR/constraints"
