#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=300

for tool in rumur cc timeout patch; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# translate, build and run one model, leaving rc, seconds and states behind
verify() {
  name=$1
  model=$2
  log=$out/$name.log
  rc=1
  seconds=0
  states=

  # one liveness property per model, so the stuck-state check stays off
  if ! rumur --quiet --threads 4 --deadlock-detection off --pack-state off \
       --output "$out/$name.c" "$model"; then
    echo "$name: FAIL (rumur could not translate the model)"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: FAIL (verifier did not compile)"
    return 1
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  return 0
}

status=0
for name in miss_fill bank_pipeline miss_fill_final bank_pipeline_final; do
  if ! verify "$name" "$here/$name.m"; then
    status=1
    continue
  fi

  if [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, ${states:-?} states, ${seconds} s"
  elif [ "$rc" -eq 124 ]; then
    echo "$name: FAIL (over $limit s, see $log)"
    status=1
  else
    echo "$name: FAIL after ${states:-?} states, ${seconds} s (see $log)"
    awk '/error trace for the error/ { getline; getline; print "  " $0 }
         /violated|not hit/ { print "  " $0 }' "$log"
    status=1
  fi
done

# bad inputs: each patched copy of a model must fail with the message that its patch names
bad_input() {
  patch_file=$1
  name=$(basename "$patch_file" .patch)
  copy=$out/$name.copy
  expect=$(sed -n 's/^expect: //p' "$patch_file")
  model=$(sed -n 's|^--- a/model/murphi/\([a-z_]*\)\.m$|\1|p' "$patch_file" | head -n 1)
  rm -rf "$copy"
  mkdir -p "$copy/model/murphi" || return 1

  if [ -z "$expect" ] || [ -z "$model" ]; then
    echo "$name: FAIL (no expected message or no model in $patch_file)"
    return 1
  fi
  cp "$here/$model.m" "$copy/model/murphi/" || return 1
  if ! sed -n '/^--- /,$p' "$patch_file" | (cd "$copy" && patch -s -p1); then
    echo "$name: FAIL (the patch does not apply)"
    return 1
  fi
  if ! verify "$name" "$copy/model/murphi/$model.m"; then
    return 1
  fi
  if [ "$rc" -ne 0 ] && [ "$rc" -ne 124 ] && grep -qF "$expect" "$log"; then
    echo "$name: fails as expected after ${states:-?} states, ${seconds} s: $expect"
    grep -E '^(Startstate|Rule) ' "$log" | sed 's/^/  /'
    return 0
  fi
  echo "$name: FAIL (no \"$expect\" from $model with $name, see $log)"
  return 1
}

for name in miss_fill_no_drain bank_pipeline_final_stale_present miss_fill_final_beats_apart; do
  if ! bad_input "$root/tests/cases/$name.patch"; then
    status=1
  fi
done

exit $status
