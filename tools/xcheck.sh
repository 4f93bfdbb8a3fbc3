#!/usr/bin/env bash
# Four-state simulation of tex_l1 from an unknown state with poppy: after each reset no control output
# may be unknown. With a patch from tests/cases/ it runs on a patched copy of the RTL and passes only if
# the simulation fails with the message the patch expects.
set -euo pipefail
cd "$(dirname "$0")/.."
patch=${1:-}
out=${BUILD:-build}/xcheck
# Each run has a folder of its own below $out, so that the plain run and a bad-input run can go side by
# side without one removing the other's folder.
if [ -n "$patch" ]; then
  out=$out/$(basename "$patch" .patch)
else
  out=$out/rtl
fi
rm -rf "$out"
mkdir -p "$out"

rtl=rtl
if [ -n "$patch" ]; then
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/"
  sed -n '/^--- /,$p' "$patch" | (cd "$out/copy" && patch -s -p1)
  rtl="$out/copy/rtl"
fi

ls "$rtl"/*.sv models/*.sv > "$out/files.f"
echo tests/tex_l1_xcheck_tb.sv >> "$out/files.f"

status=0
poppy sim -f "$out/files.f" --top tex_l1_xcheck_tb --seed 1 > "$out/sim.log" 2>&1 || status=$?
tail -3 "$out/sim.log"

if [ -z "$patch" ]; then
  [ "$status" = 0 ] && grep -q "^XCHECK PASS" "$out/sim.log"
else
  expect=$(sed -n 's/^expect: //p' "$patch")
  if [ "$status" != 0 ] && grep -q "$expect" "$out/sim.log"; then
    echo "xcheck: $patch fails as expected"
  else
    echo "xcheck: $patch did not fail" >&2
    exit 1
  fi
fi
