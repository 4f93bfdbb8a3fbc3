#!/usr/bin/env bash
# The final revision's fill bus hold check: tests/tex_fill_queue_hold_tb.sv on the fill queue of the final,
# the base's rtl/ with eco/final_rtl.patch applied to a copy, in poppy's four-state simulation. With
# --base it runs on the base's fill queue, which loads the bus on every cycle, and passes only if the
# simulation fails with the bench's message for a bus that moved between beats.
set -euo pipefail
cd "$(dirname "$0")/.."
mode=${1:-final}
out=${BUILD:-build}/fill_bus_hold/${mode#--}
rm -rf "$out"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/"
if [ "$mode" != "--base" ]; then
  patch --batch --forward --fuzz=0 -s -p1 -d "$out/copy" -i "$PWD/eco/final_rtl.patch"
fi

status=0
poppy sim "$out/copy/rtl/tex_fill_queue.sv" tests/tex_fill_queue_hold_tb.sv --top tex_fill_queue_hold_tb --seed 1 > "$out/sim.log" 2>&1 || status=$?
tail -3 "$out/sim.log"

if [ "$mode" != "--base" ]; then
  [ "$status" = 0 ] && grep -q "^FILLHOLD PASS" "$out/sim.log"
else
  if [ "$status" != 0 ] && grep -q "fill bus moved without a forwarded beat" "$out/sim.log"; then
    echo "fill_bus_hold: the base's fill queue fails as expected"
  else
    echo "fill_bus_hold: the base's fill queue did not fail" >&2
    exit 1
  fi
fi
