#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/vt}
SLICE_DEF=${SLICE_DEF:-build/ssc_slice/final.def}
SLICE_NETLIST=${SLICE_NETLIST:-build/ssc_slice/final.v}
TOP_DEF=${TOP_DEF:-build/ssc_top/final.def}
TOP_NETLIST=${TOP_NETLIST:-build/ssc_top/final.v}
# SLVT at most 28% of the cells at every level, LVT free
LIMIT_PCT=${LIMIT_PCT:-28}
mkdir -p "$OUT"

for file in "$SLICE_DEF" "$SLICE_NETLIST" "$TOP_DEF" "$TOP_NETLIST"; do
  if [ ! -s "$file" ]; then
    echo "FAIL vt: no $file (make final-slice and final-top write it)"
    exit 1
  fi
  echo "input $file, $(date -u -r "$file" '+%F %T') UTC"
done

python3 tests/vt/share.py --slice-def "$SLICE_DEF" --slice-netlist "$SLICE_NETLIST" \
  --top-def "$TOP_DEF" --top-netlist "$TOP_NETLIST" --limit-pct "$LIMIT_PCT" | tee "$OUT/shares.txt"
exit "${PIPESTATUS[0]}"
