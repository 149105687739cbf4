#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/scan}
NETLIST=${NETLIST:-build/ssc_slice/7_dplace.v}
CHAINS=${CHAINS:-build/ssc_slice/6_stitch.chains}
PERIOD_NS=10.0
mkdir -p "$OUT"

for file in "$NETLIST" "$CHAINS"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan: no $file (make layout-slice writes it)"
    exit 1
  fi
done

# CELL MODELS
# Functional models of the slow corner views of every Vt, written under build
# because they are derived from the kit.
start=$SECONDS
libs=()
for family in INVBUF SIMPLE AO OA SEQ; do
  for vt in LVT SLVT RVT; do
    lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    if [ -z "$lib" ]; then
      echo "FAIL scan: no $family $vt Liberty file in the platform"
      exit 1
    fi
    libs+=("read_liberty -ignore_miss_func $lib;")
  done
done
yosys -q -p "${libs[*]} write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$OUT/cells.v" ]; then
  echo "FAIL scan: cell models not written, log $OUT/cells.log"
  tail -n 5 "$OUT/cells.log" | sed 's/^/  /'
  exit 1
fi

# CHAINS
plusargs=$(python3 tests/scan/chains.py "$CHAINS" "$NETLIST" "$OUT/cells.v" "$OUT/clock_gates.v") || exit 1
echo "models and chain list in $((SECONDS - start)) s"

# SHIFT
log=$OUT/scan.log
start=$SECONDS
tools/simulate.sh ssc_scan_tb 1 unknown \
  "$OUT/cells.v" "$OUT/clock_gates.v" tb/models/ICGx1_ASAP7_75t_L.sv tests/scan/ssc_scan_macro.sv \
  "$NETLIST" tests/scan/ssc_scan_tb.sv $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
code=$?

# The macro stand-ins report their port activity after the verdict.
last=$(grep -v -e '^\s*$' -e '^macro ' "$log" | tail -n 1)
grep '^chain' "$log"
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$(grep -c '^chain .* 0 mismatches$' "$log")" -eq 4 ]; then
  echo "PASS scan: every chain returns its pattern ($((SECONDS - start)) s)"
  exit 0
fi
echo "FAIL scan: exit $code, last line '$last', log $log"
{ grep '^FAIL' "$log" | head -n 8; grep -E '^(ERROR|%Error)' "$log" | head -n 3; } | sed 's/^/  /'
exit 1
