#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

# LEVEL
# slice: the stitched slice netlist on its own. top: the routed top netlist
# with the routed slice netlist in each of its eight slices.
LEVEL=${LEVEL:-slice}
PERIOD_NS=10.0
case $LEVEL in
  slice)
    name=scan
    OUT=${OUT:-build/scan}
    NETLIST=${NETLIST:-build/ssc_slice/7_dplace.v}
    CHAINS=${CHAINS:-build/ssc_slice/6_stitch.chains}
    inputs=("$NETLIST" "$CHAINS")
    bench=ssc_scan_tb
    chain_count=4
    macro_count=9
    ;;
  top)
    name="scan top"
    OUT=${OUT:-build/scan-top}
    NETLIST=${NETLIST:-build/ssc_top/final.v}
    CHAINS=${CHAINS:-build/ssc_top/8_cts.chains}
    SLICE_NETLIST=${SLICE_NETLIST:-build/ssc_slice/final.v}
    SLICE_CHAINS=${SLICE_CHAINS:-build/ssc_slice/8_cts.chains}
    inputs=("$NETLIST" "$CHAINS" "$SLICE_NETLIST" "$SLICE_CHAINS")
    bench=ssc_scan_top_tb
    chain_count=36
    macro_count=72
    ;;
  *)
    echo "FAIL scan: unknown level '$LEVEL', slice or top"
    exit 1
    ;;
esac
mkdir -p "$OUT"

# MACRO CHECK
# none: the macros only stand in. idle: every macro counts its clock edges,
# unknown clock values and enables that are not low over the whole shift,
# and the run fails on any of them.
MACRO_CHECK=${MACRO_CHECK:-none}
case $MACRO_CHECK in
  none)
    macro_model=tests/scan/ssc_scan_macro.sv
    ;;
  idle)
    macro_model=tests/scan/ssc_scan_macro_idle.sv
    ;;
  *)
    echo "FAIL $name: unknown macro check '$MACRO_CHECK', none or idle"
    exit 1
    ;;
esac

for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    if [ "$LEVEL" = slice ]; then
      echo "FAIL scan: no $file (make layout-slice writes it)"
    else
      echo "FAIL $name: no $file (make final-slice and final-top write the netlists)"
    fi
    exit 1
  fi
done
if [ "$LEVEL" = top ]; then
  ls -l --time-style=+%F.%T "${inputs[@]}" | awk '{print "read " $6 " " $7}'
fi

# CELL MODELS
# Functional models of the slow corner views of every Vt, written under build
# because they are derived from the kit.
start=$SECONDS
libs=()
for family in INVBUF SIMPLE AO OA SEQ; do
  for vt in LVT SLVT RVT; do
    lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    if [ -z "$lib" ]; then
      echo "FAIL $name: no $family $vt Liberty file in the platform"
      exit 1
    fi
    libs+=("read_liberty -ignore_miss_func $lib;")
  done
done
yosys -q -p "${libs[*]} write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$OUT/cells.v" ]; then
  echo "FAIL $name: cell models not written, log $OUT/cells.log"
  tail -n 5 "$OUT/cells.log" | sed 's/^/  /'
  exit 1
fi

# CHAINS
if [ "$LEVEL" = slice ]; then
  plusargs=$(python3 tests/scan/chains.py "$CHAINS" "$NETLIST" "$OUT/cells.v" "$OUT/clock_gates.v") || exit 1
  netlists=("$NETLIST")
else
  plusargs=$(python3 -B tests/scan/top_chains.py "$CHAINS" "$NETLIST" "$SLICE_CHAINS" "$SLICE_NETLIST" \
    "$OUT/cells.v" "$OUT/clock_gates.v" "$OUT/chains.txt" 2> "$OUT/chains.log")
  code=$?
  if [ "$code" -ne 0 ] || [ -z "$plusargs" ]; then
    reason=$(grep '^FAIL scan chains: ' "$OUT/chains.log" | tail -n 1 | sed 's/^FAIL scan chains: //')
    [ -n "$reason" ] || reason=$(tail -n 1 "$OUT/chains.log")
    echo "FAIL $name: ${reason:-no output from the chain check} (exit $code, log $OUT/chains.log)"
    exit 1
  fi
  cat "$OUT/chains.log"
  netlists=("$SLICE_NETLIST" "$NETLIST")
fi
echo "models and chain list in $((SECONDS - start)) s"

# SHIFT
log=$OUT/scan.log
start=$SECONDS
tools/simulate.sh $bench 1 unknown \
  "$OUT/cells.v" "$OUT/clock_gates.v" tb/models/ICGx1_ASAP7_75t_L.sv "$macro_model" \
  "${netlists[@]}" tests/scan/$bench.sv $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
code=$?

# The macro stand-ins report their port activity after the verdict.
last=$(grep -v -e '^\s*$' -e '^macro ' "$log" | tail -n 1)
passed=$(grep -c '^chain .* 0 mismatches$' "$log")
if [ "$LEVEL" = slice ]; then
  grep '^chain' "$log"
else
  grep '^chain' "$log" > "$OUT/chains_shifted.txt"
  grep '^chain' "$log" | grep -v ' 0 mismatches$'
fi
chains_clean=0
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$passed" -eq "$chain_count" ]; then
  chains_clean=1
fi

if [ "$MACRO_CHECK" = idle ]; then
  grep '^macro ' "$log" > "$OUT/macros_idle.txt"
  summary=$(awk -v macros=$macro_count -f tests/scan/macro_idle.awk "$OUT/macros_idle.txt")
  idle_code=$?
  echo "$summary"
  if [ "$chains_clean" -eq 1 ] && [ "$idle_code" -eq 0 ]; then
    echo "PASS $name: all $chain_count chains return their patterns and every staging macro stays idle ($((SECONDS - start)) s)"
    exit 0
  fi
  if [ "$chains_clean" -eq 1 ]; then
    echo "FAIL $name: staging macros not idle in the shift, counts in $OUT/macros_idle.txt"
    exit 1
  fi
fi

if [ "$chains_clean" -eq 1 ]; then
  if [ "$LEVEL" = slice ]; then
    echo "PASS scan: every chain returns its pattern ($((SECONDS - start)) s)"
  else
    echo "PASS $name: all $chain_count chains return their patterns ($((SECONDS - start)) s)"
  fi
  exit 0
fi
echo "FAIL $name: exit $code, last line '$last', $passed of $chain_count chains clean, log $log"
{ grep '^FAIL' "$log" | head -n 8; grep -E '^(ERROR|%Error)' "$log" | head -n 3; } | sed 's/^/  /'
exit 1
