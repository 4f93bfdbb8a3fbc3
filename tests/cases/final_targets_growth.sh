# target: targets-tex_bank-final-placed
# expect: check_targets: no base database .*/missing/detail_place.odb for the cell growth
# the final bank's placed database, with the base's placed bank named in a folder that holds none
mkdir -p "$CASE_DIR/tex_bank"
ln -s "$(realpath -e "$TARGETS_FINAL_DIR/tex_bank/detail_place.odb")" "$CASE_DIR/tex_bank/"
echo "TARGETS_FINAL_DIR=$CASE_DIR TARGETS_BASE_BANK=$CASE_DIR/missing/detail_place.odb"
