#!/usr/bin/env bash
# Four-state simulation of tex_l1 from an unknown state with poppy: after each reset no control output
# may be unknown.
#   tools/xcheck.sh [--final] [CASE.patch]
# It runs on the base's rtl/, or with --final on the final revision's source: a copy of rtl/ with
# eco/final_rtl.patch applied. With a patch from tests/cases/ it runs on a copy with that patch applied
# last, and passes only if the simulation fails with the message that the patch expects.
set -euo pipefail
cd "$(dirname "$0")/.."
revision=base
if [ "${1:-}" = "--final" ]; then
  revision=final
  shift
fi
patch=${1:-}

# Each run has a folder of its own, so that runs of both revisions, plain and with a bad input, can go
# side by side without one removing another's folder.
out=${BUILD:-build}/xcheck/$revision/$(if [ -n "$patch" ]; then basename "$patch" .patch; else echo rtl; fi)
rm -rf "$out"
mkdir -p "$out"

rtl=rtl
if [ "$revision" = final ] || [ -n "$patch" ]; then
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/"
  if [ "$revision" = final ]; then
    patch --batch --forward --fuzz=0 -s -p1 -d "$out/copy" -i "$PWD/eco/final_rtl.patch" ||
      { echo "xcheck: eco/final_rtl.patch does not apply to rtl/" >&2; exit 1; }
  fi
  if [ -n "$patch" ]; then
    sed -n '/^--- /,$p' "$patch" | patch --batch --forward --fuzz=0 -s -p1 -d "$out/copy" ||
      { echo "xcheck: $patch does not apply to the $revision revision" >&2; exit 1; }
  fi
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
    echo "xcheck: $patch fails as expected on the $revision revision"
  else
    echo "xcheck: $patch did not fail on the $revision revision" >&2
    exit 1
  fi
fi
