#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/floorplan_top}
TIMER=${TIMER:-openroad}
CHECK_DB=${CHECK_DB:-build/ssc_top/final.def}
SLICE_LEF=${SLICE_LEF:-build/ssc_slice/views/ssc_slice.lef}
# Channels between neighbouring slices of 12 um at most
CHANNEL_MAX_UM=${CHANNEL_MAX_UM:-12}
LIMITS=${LIMITS:-signoff/ssc_top.limits.toml}
mkdir -p "$OUT"

for file in "$CHECK_DB" "$SLICE_LEF"; do
  if [ ! -s "$file" ]; then
    echo "FAIL floorplan_top: no $file (make final-top and views-slice write it)"
    exit 1
  fi
  echo "input $file, $(date -u -r "$file" '+%F %T') UTC"
done

start=$SECONDS
CHECK_DB=$CHECK_DB SLICE_LEF=$SLICE_LEF CHANNEL_MAX_UM=$CHANNEL_MAX_UM \
  SPECIFICATION=doc/specification.rst LIMITS=$LIMITS \
  "$TIMER" -exit -no_splash tests/floorplan/check_top.tcl > "$OUT/check.log" 2>&1
code=$?
grep -E '^(PASS|FAIL|FIGURE) |passed, .* failed$' "$OUT/check.log" | tee "$OUT/check.txt"

# The last line must be the count of checks, with none failed.
if [ "$code" -eq 0 ] && tail -n 1 "$OUT/check.txt" | grep -qE '^[1-9][0-9]* passed, 0 failed$'; then
  echo "PASS floorplan_top ($((SECONDS - start)) s)"
  exit 0
fi
echo "FAIL floorplan_top: exit $code, log $OUT/check.log"
grep -E '^(ERROR|Error|\[ERROR)' "$OUT/check.log" | head -n 3 | sed 's/^/  /'
exit 1
