#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/lines48}
PERIOD_NS=0.943
LINES=48
MIN_RATE=8.0
mkdir -p "$OUT/rtl"

# SOURCES
# Each argument replaces the RTL file of the same name.
rtl=$(python3 flow/rtl_files.py ssc_top rtl/*.sv) || exit 1
for replacement in "$@"; do
  if [ ! -f "$replacement" ]; then
    echo "FAIL lines48: no file $replacement"
    exit 1
  fi
  name=$(basename "$replacement")
  swapped=""
  found=0
  for file in $rtl; do
    if [ "$(basename "$file")" = "$name" ]; then
      swapped="$swapped $replacement"
      found=1
    else
      swapped="$swapped $file"
    fi
  done
  if [ "$found" -ne 1 ]; then
    echo "FAIL lines48: $name replaces no RTL file"
    exit 1
  fi
  rtl=$swapped
done

# SLICE COPY
# The default must change on exactly one line, or the run proves nothing.
slice=$(for file in $rtl; do [ "$(basename "$file")" = ssc_slice.sv ] && echo "$file"; done)
copy=$OUT/rtl/ssc_slice.sv
pattern='^(\s*parameter\s+int\s+LINES\s*=\s*)64(\s*)$'
matches=$(grep -cE "$pattern" "$slice")
if [ "$matches" -ne 1 ]; then
  echo "FAIL lines48: the LINES default matched $matches lines of $slice, expected 1"
  exit 1
fi
sed -E "s/$pattern/\1$LINES\2/" "$slice" > "$copy"
if ! grep -qE "^\s*parameter\s+int\s+LINES\s*=\s*$LINES\s*$" "$copy"; then
  echo "FAIL lines48: $copy does not set LINES to $LINES"
  exit 1
fi
rtl=$(for file in $rtl; do [ "$file" = "$slice" ] && echo "$copy" || echo "$file"; done)

# BUILD
# A bench may not override a parameter, so the top is built with the copy.
start=$SECONDS
rm -rf "$OUT/obj"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module ssc_top_tb -Mdir "$OUT/obj" \
  model/ssc_ref_pkg.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  $rtl tb/ssc_top_tb.sv > "$OUT/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$OUT/obj/Vssc_top_tb" ]; then
  echo "FAIL lines48: bench build failed, log $OUT/build.log"
  grep -E '^%Error' "$OUT/build.log" | head -n 5 | sed 's/^/  /'
  exit 1
fi
echo "bench built with LINES = $LINES in $((SECONDS - start)) s"

# RUNS
declare -A pids
for test in workload network; do
  "$OUT/obj/Vssc_top_tb" +test=$test +period_ns=$PERIOD_NS > "$OUT/$test.log" 2>&1 &
  pids[$test]=$!
done

# The bench's verdict must be its last line ahead of the simulator's own
# report, whose lines begin with "- ".
failed=0
for test in workload network; do
  wait "${pids[$test]}"
  code=$?
  log=$OUT/$test.log
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error|^FAIL' "$log"; then
    echo "PASS $test at LINES = $LINES"
  else
    failed=1
    echo "FAIL $test at LINES = $LINES: exit $code, last line '$last', log $log"
    { grep '^FAIL' "$log" | head -n 5; grep -E '^%Error' "$log" | head -n 3; } | sed 's/^/  /'
  fi
done

# The bench fails below eight itself. The figure is checked here too, so
# that a run that never printed it cannot pass.
rate=$(sed -n 's/^FIGURE elements_per_cycle \([0-9.]*\)$/\1/p' "$OUT/workload.log" | tail -n 1)
if [ -z "$rate" ]; then
  failed=1
  echo "FAIL workload: no FIGURE elements_per_cycle line"
elif awk -v rate="$rate" -v limit="$MIN_RATE" 'BEGIN { exit !(rate >= limit) }'; then
  echo "FIGURE elements_per_cycle $rate at LINES = $LINES (at least $MIN_RATE)"
else
  failed=1
  echo "FAIL workload: elements_per_cycle $rate at LINES = $LINES, below $MIN_RATE"
fi

exit $failed
