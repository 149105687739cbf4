#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/flat}
TIMER=${TIMER:-sta}
TIMER_THREADS=${TIMER_THREADS:-4}
TOP_NETLIST=${TOP_NETLIST-build/ssc_top/final.v}
TOP_SPEF=${TOP_SPEF-build/ssc_top/final.spef}
SLICE_NETLIST=${SLICE_NETLIST-build/ssc_slice/final.v}
SLICE_SPEF=${SLICE_SPEF-build/ssc_slice/final.spef}
SDC=${SDC:-constraints/ssc_top.sdc}
PERIOD_PS=${PERIOD_PS:-}
mkdir -p "$OUT"

# INPUTS
# An empty name or a missing file fails here. The timing script refuses
# them too, and also a parasitics file that leaves drivers unannotated.
for file in "$TOP_NETLIST" "$SLICE_NETLIST" "$TOP_SPEF" "$SLICE_SPEF" "$SDC"; do
  if [ -z "$file" ] || [ ! -s "$file" ]; then
    echo "FAIL flat: missing input '$file' (make final-top and final-slice write the routed files)"
    exit 1
  fi
  echo "input $file, $(date -u -r "$file" '+%F %T') UTC"
done

# PERIOD
# PERIOD_PS times func at another core period, in a copy of the
# constraints whose period line must match exactly once.
if [ -n "$PERIOD_PS" ]; then
  pattern='^(\s*set core_period )943\.0(\s*)$'
  matches=$(grep -cE "$pattern" "$SDC")
  if [ "$matches" -ne 1 ]; then
    echo "FAIL flat: the func period matched $matches lines of $SDC, expected 1"
    exit 1
  fi
  copy=$OUT/ssc_top_${PERIOD_PS}ps.sdc
  sed -E "s/$pattern/\1${PERIOD_PS}\2/" "$SDC" > "$copy"
  SDC=$copy
  echo "func at a core period of $PERIOD_PS ps ($copy)"
fi

# SESSIONS
# One session for each mode and corner, as sign-off runs them
value() {
  sed -n "s/^$1 //p" "$summary"
}
failed=0
rows=()
for mode in func shift; do
  for corner in SS FF; do
    log=$OUT/${mode}_$corner.log
    summary=$OUT/${mode}_$corner.txt
    rm -f "$summary"
    start=$SECONDS
    MODE=$mode CORNER=$corner OUT=$OUT TOP_NETLIST=$TOP_NETLIST TOP_SPEF=$TOP_SPEF \
      SLICE_NETLIST=$SLICE_NETLIST SLICE_SPEF=$SLICE_SPEF SDC=$SDC \
      "$TIMER" -exit -no_splash -threads "$TIMER_THREADS" tests/flat/timing.tcl > "$log" 2>&1
    code=$?
    seconds=$((SECONDS - start))

    verdict=$(sed -n 's/^verdict //p' "$summary" 2>/dev/null | tail -n 1)
    if [ "$code" -ne 0 ] || [ -z "$verdict" ]; then
      failed=1
      echo "FAIL flat $mode $corner: exit $code, no verdict, log $log"
      grep -E '^(ERROR|Error|\[ERROR)' "$log" | head -n 3 | sed 's/^/  /'
      continue
    fi
    setup=$(value setup)
    hold=$(value hold)
    echo "FIGURE flat_setup_${mode}_${corner}_ns $setup"
    echo "FIGURE flat_hold_${mode}_${corner}_ns $hold"
    rows+=("$(printf '%-6s %-3s %9s %9s %9s %9s %6s %6s %9s %9s %9s %9s %4d s' "$mode" "$corner" \
      "$setup" "$(value setup_tns)" "$hold" "$(value hold_tns)" "$(value setup_failing)" "$(value hold_failing)" \
      "$(value boundary_into_setup)" "$(value boundary_into_hold)" \
      "$(value boundary_out_of_setup)" "$(value boundary_out_of_hold)" "$seconds")")
    if [ "$verdict" != PASS ]; then
      failed=1
    fi
  done
done

# TABLE
# Slack in ns. Boundary paths run from a top register into a slice
# register, and back.
if [ "${#rows[@]}" -gt 0 ]; then
  printf '%-6s %-3s %9s %9s %9s %9s %6s %6s %9s %9s %9s %9s %6s\n' mode cor setup tns hold tns fail_s fail_h \
    into_s into_h out_s out_h time
  printf '%s\n' "${rows[@]}"
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL flat: negative slack or a session without its verdict, reports in $OUT"
  exit 1
fi
echo "PASS flat: every mode and corner meets setup and hold, reports in $OUT"
