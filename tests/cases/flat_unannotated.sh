# target: flat-timing-bank
# expect: flat_timing parasitics: [1-9][0-9]* driven nets without parasitics.*FAIL
# the bank's SPEF without every 50th net
awk '/^\*D_NET/ { count++; skip = (count % 50 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
  "$FLAT_BANK_DIR/final.spef" > "$CASE_DIR/final.spef"
echo "FLAT_BANK_SPEF=$CASE_DIR/final.spef"
