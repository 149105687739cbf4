#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/capture}
NETLIST=${NETLIST:-build/shift_eco/ssc_slice/final.v}
CHAINS=${CHAINS:-build/ssc_slice/8_cts.chains}
PERIOD_NS=10.0
mkdir -p "$OUT"

for file in "$NETLIST" "$CHAINS"; do
  if [ ! -s "$file" ]; then
    echo "FAIL capture: no $file"
    exit 1
  fi
done
ls -l --time-style=+%F.%T "$NETLIST" "$CHAINS" | awk '{print "read " $6 " " $7}'

# CELL MODELS
# Functional models of the slow corner views of every Vt, as the scan
# shift check writes them.
start=$SECONDS
libs=()
for family in INVBUF SIMPLE AO OA SEQ; do
  for vt in LVT SLVT RVT; do
    lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    if [ -z "$lib" ]; then
      echo "FAIL capture: no $family $vt Liberty file in the platform"
      exit 1
    fi
    libs+=("read_liberty -ignore_miss_func $lib;")
  done
done
yosys -q -p "${libs[*]} write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$OUT/cells.v" ]; then
  echo "FAIL capture: cell models not written, log $OUT/cells.log"
  tail -n 5 "$OUT/cells.log" | sed 's/^/  /'
  exit 1
fi

# LOADS
plusargs=$(python3 -B tests/capture/load.py "$CHAINS" "$NETLIST" "$OUT/cells.v" "$OUT/clock_gates.v" "$OUT" \
  2> "$OUT/load.log")
code=$?
if [ "$code" -ne 0 ] || [ -z "$plusargs" ]; then
  reason=$(grep '^FAIL scan chains: ' "$OUT/load.log" | tail -n 1 | sed 's/^FAIL scan chains: //')
  [ -n "$reason" ] || reason=$(tail -n 1 "$OUT/load.log")
  echo "FAIL capture: ${reason:-no output from the load script} (exit $code, log $OUT/load.log)"
  exit 1
fi
cat "$OUT/load.log"
echo "models and loads in $((SECONDS - start)) s"

# CAPTURE
log=$OUT/capture.log
start=$SECONDS
tools/simulate.sh ssc_capture_tb 1 unknown \
  "$OUT/cells.v" "$OUT/clock_gates.v" tb/models/ICGx1_ASAP7_75t_L.sv tests/capture/ssc_capture_macro.sv \
  "$NETLIST" "$OUT/state.sv" tests/capture/ssc_capture_tb.sv $plusargs +folder="$OUT" +period_ns=$PERIOD_NS \
  > "$log" 2>&1
code=$?

last=$(grep -v '^\s*$' "$log" | tail -n 1)
loads=$(sed -n 's/.*+loads=\([0-9]*\).*/\1/p' <<< "$plusargs")
clean=$(grep -c '^load [0-9]*: .* macro edges as expected$' "$log")
grep '^load [0-9]*: ' "$log"
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$clean" -eq "$loads" ]; then
  echo "PASS capture: all $loads loads capture as expected ($((SECONDS - start)) s)"
  exit 0
fi
echo "FAIL capture: exit $code, last line '$last', $clean of $loads loads clean, log $log"
{ grep '^FAIL' "$log" | head -n 8; grep -E '^(ERROR|%Error)' "$log" | head -n 3; } | sed 's/^/  /'
exit 1
