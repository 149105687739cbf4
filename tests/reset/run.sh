#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

SEEDS=${SEEDS:-"11 12 13"}
OUT=${OUT:-build/tb/reset}
RTL_DIR=${RTL_DIR:-rtl}
PERIOD_NS=${PERIOD_NS:-0.943}
# a release that changes the specification runs its own copies of the
# benches and the reference model, at the same paths under BENCH_DIR
BENCH_DIR=${BENCH_DIR:-.}
mkdir -p "$OUT"

top_rtl=$(python3 flow/rtl_files.py ssc_top "$RTL_DIR"/*.sv) || exit 1
slice_rtl=$(python3 flow/rtl_files.py ssc_slice "$RTL_DIR"/*.sv) || exit 1
models="$BENCH_DIR/model/ssc_ref_pkg.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv"

# BENCH, DUT, TEST, RTL
runs=(
  "ssc_top_tb ssc_top reset_core top"
  "ssc_top_tb ssc_top reset_apb top"
  "ssc_top_tb ssc_top reset_both top"
  "ssc_slice_tb ssc_slice reset slice"
)

failed=0
for seed in $SEEDS; do
  for run in "${runs[@]}"; do
    read -r bench dut test level <<< "$run"
    if [ "$level" = top ]; then rtl=$top_rtl; else rtl=$slice_rtl; fi
    log=$OUT/$test.$seed.log
    start=$(date +%s)
    tools/simulate.sh "$bench" "$seed" random:"$dut" \
      $models $rtl "$BENCH_DIR/tb/$bench.sv" \
      +test="$test" +seed="$seed" +period_ns="$PERIOD_NS" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))

    # The bench's own verdict must be its last line, and the simulator's exit clean.
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS $bench $test seed $seed (${seconds} s)"
    else
      failed=$((failed + 1))
      echo "FAIL $bench $test seed $seed: exit $code, ${verdict:-no verdict} (${seconds} s), log $log"
      { grep '^FAIL' "$log" | head -n 5; grep -E '^(ERROR|%Error)' "$log" | head -n 3; } | sed 's/^/  /'
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "reset runs: $failed failed"
  exit 1
fi
echo "reset runs: all passed"
