#!/bin/bash
# Landing checks: function of both levels, the slice's flow through
# placement with its constraint, equivalence and floorplan checks, and the
# early sign-off run of every level.
set -u
cd "$(dirname "$0")/.." || exit 1

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), log $log"
    tail -n 15 "$log" | sed 's/^/  /'
  fi
}

# A sign-off run passes here on PARTIAL, the best verdict of --only and --early.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local code=$?
  cat "$log.run"
  [ "$code" -eq 0 ] && tail -n 1 "$log.run" | grep -q "^SIGNOFF PARTIAL"
}

# FUNCTION
step slice-function signoff_step "$OUT/slice-function" signoff/ssc_slice.toml \
  --only lock,design,bench,mutants -j 4 --out "$OUT/signoff/ssc_slice-function"
step top-function signoff_step "$OUT/top-function" signoff/ssc_top.toml \
  --only lock,design,bench --out "$OUT/signoff/ssc_top-function"

# SLICE FLOW THROUGH PLACEMENT
step slice-layout make layout-slice
step slice-constraints make check-constraints-slice
step slice-equivalence make equiv-slice
step slice-floorplan make check-floorplan

# EARLY SIGN-OFF
step slice-early signoff_step "$OUT/slice-early" signoff/ssc_slice.toml \
  --early build/ssc_slice/7_dplace.def --out "$OUT/signoff/ssc_slice-early"
step top-synthesis make views-slice synth-top
step top-early signoff_step "$OUT/top-early" signoff/ssc_top.toml \
  --early build/ssc_top/1_synth.v --out "$OUT/signoff/ssc_top-early"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
