#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

status=0
for name in miss_fill bank_pipeline; do
  log=$out/$name.log

  # one liveness property per model, so the stuck-state check stays off
  if ! rumur --quiet --threads 4 --deadlock-detection off --pack-state off \
       --output "$out/$name.c" "$here/$name.m"; then
    echo "$name: FAIL (rumur could not translate the model)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: FAIL (verifier did not compile)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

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

exit $status
