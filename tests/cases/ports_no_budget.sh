# target: port-slacks-tex_bank
# expect: port_slacks miss \(miss_\*\): .*FAIL \(.*no timed setup path to its outputs
# the bank's constraints without the output delays of the miss port, which leaves its outputs untimed
mkdir -p "$CASE_DIR/constraints" "$CASE_DIR/tex_bank"
cp constraints/tex_bank_*.sdc "$CASE_DIR/constraints/"
sed -i '/^set_output_delay .*\$miss_outputs$/d' "$CASE_DIR/constraints/tex_bank_func.sdc"
if grep -q 'output_delay .*\$miss_outputs' "$CASE_DIR/constraints/tex_bank_func.sdc"; then
  exit 1
fi
ln -s "$TARGETS_DIR/tex_bank/final.odb" "$TARGETS_DIR/tex_bank/final.spef" "$CASE_DIR/tex_bank/"
echo "PORT_SLACKS_DIR=$CASE_DIR PORT_SLACKS_STAGE=final PORT_SLACKS_SDC_DIR=$CASE_DIR/constraints"
