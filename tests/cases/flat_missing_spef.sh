# target: flat-timing-bank
# expect: flat_timing: cannot read .*/missing/final.spef
# the bank's SPEF from a folder that holds none
echo "FLAT_BANK_SPEF=$CASE_DIR/missing/final.spef"
