#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/latency}
RTL_DIR=${RTL_DIR:-rtl}
PERIOD_NS=${PERIOD_NS:-0.943}
BOUND=${BOUND:-8}   # edges from acceptance to the staging write
mkdir -p "$OUT"

# BUILD
rtl=$(python3 flow/rtl_files.py ssc_top "$RTL_DIR"/*.sv) || exit 1
start=$SECONDS
rm -rf "$OUT/obj"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module ssc_latency_tb -Mdir "$OUT/obj" \
  tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv $rtl \
  tests/latency/ssc_latency_probe.sv tests/latency/ssc_latency_tb.sv > "$OUT/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$OUT/obj/Vssc_latency_tb" ]; then
  echo "FAIL latency: bench build failed, log $OUT/build.log"
  grep -E '^%Error' "$OUT/build.log" | head -n 5 | sed 's/^/  /'
  exit 1
fi
echo "bench built in $((SECONDS - start)) s"

# RUN
log=$OUT/latency.log
"$OUT/obj/Vssc_latency_tb" +period_ns=$PERIOD_NS +bound="$BOUND" > "$log" 2>&1
code=$?

# The bench's verdict must be its last line ahead of the simulator's own
# report, and both figures must be present and within the bound.
failed=0
last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE '^FAIL|^%Error' "$log"; then
  failed=1
  echo "FAIL latency: exit $code, last line '$last', log $log"
  { grep '^FAIL' "$log" | head -n 5; grep -E '^%Error' "$log" | head -n 3; } | sed 's/^/  /'
fi
grep '^elements sent' "$log"
for wave in first second; do
  edges=$(sed -n "s/^FIGURE latency_${wave}_wave \([0-9]*\)$/\1/p" "$log" | tail -n 1)
  if [ -z "$edges" ]; then
    failed=1
    echo "FAIL latency: no FIGURE latency_${wave}_wave line"
  elif [ "$edges" -gt "$BOUND" ]; then
    failed=1
    echo "FAIL latency: ${wave} wave $edges edges, above $BOUND"
  else
    echo "FIGURE latency_${wave}_wave $edges (at most $BOUND)"
  fi
done

[ "$failed" -eq 0 ] && echo "PASS latency"
exit $failed
