# target: flat-timing-bank
# expect: flat_timing result func fast: FAIL \(setup
# The bank's constraints with the core clock at 700 ps in functional mode, which even the fast corner
# cannot meet.
mkdir -p "$CASE_DIR/constraints"
cp constraints/tex_bank_*.sdc "$CASE_DIR/constraints/"
sed -i 's/-period 909 /-period 700 /' "$CASE_DIR/constraints/tex_bank_func.sdc"
grep -q -- '-period 700 ' "$CASE_DIR/constraints/tex_bank_func.sdc"
echo "FLAT_SDC_DIR=$CASE_DIR/constraints"
