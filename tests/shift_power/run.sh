#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${OUT:-build/shift_power}
TIMER=${TIMER:-sta}
THREADS=${THREADS:-4}
WINDOW=${WINDOW:-200}
PERIOD_NS=10.0
KIT=${KIT:-build/kit_update}
SDC=${SDC:-constraints/ssc_top.sdc}
TOP_CHAINS=${TOP_CHAINS:-build/ssc_top/8_cts.chains}
SLICE_CHAINS=${SLICE_CHAINS:-build/ssc_slice/8_cts.chains}
BEFORE_TOP_NETLIST=${BEFORE_TOP_NETLIST:-build/eco/ssc_top/final.v}
BEFORE_TOP_SPEF=${BEFORE_TOP_SPEF:-build/eco/ssc_top/final.spef}
BEFORE_SLICE_NETLIST=${BEFORE_SLICE_NETLIST:-build/eco/ssc_slice/final.v}
BEFORE_SLICE_SPEF=${BEFORE_SLICE_SPEF:-build/eco/ssc_slice/final.spef}
AFTER_TOP_NETLIST=${AFTER_TOP_NETLIST:-build/eco/ssc_top/final.v}
AFTER_TOP_SPEF=${AFTER_TOP_SPEF:-build/eco/ssc_top/final.spef}
AFTER_SLICE_NETLIST=${AFTER_SLICE_NETLIST:-build/shift_eco/ssc_slice/final.v}
AFTER_SLICE_SPEF=${AFTER_SLICE_SPEF:-build/shift_eco/ssc_slice/final.spef}
MACRO_LIB=$KIT/lib/fakeregfile_64x64.lib
mkdir -p "$OUT"

# INPUTS
for file in "$SDC" "$TOP_CHAINS" "$SLICE_CHAINS" "$MACRO_LIB" \
  "$BEFORE_TOP_NETLIST" "$BEFORE_TOP_SPEF" "$BEFORE_SLICE_NETLIST" "$BEFORE_SLICE_SPEF" \
  "$AFTER_TOP_NETLIST" "$AFTER_TOP_SPEF" "$AFTER_SLICE_NETLIST" "$AFTER_SLICE_SPEF"; do
  if [ -z "$file" ] || [ ! -s "$file" ]; then
    echo "FAIL shift power: missing input '$file'"
    exit 1
  fi
  echo "input $file, $(date -u -r "$file" '+%F %T') UTC"
done

# CELL MODELS
# Functional models of the typical corner views that the power run reads
start=$SECONDS
libs=()
for family in INVBUF SIMPLE AO OA SEQ; do
  for vt in LVT SLVT RVT; do
    lib=$(ls "$KIT"/lib/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    if [ -z "$lib" ]; then
      echo "FAIL shift power: no $family $vt TT Liberty file in $KIT/lib"
      exit 1
    fi
    libs+=("read_liberty -ignore_miss_func $lib;")
  done
done
yosys -q -p "${libs[*]} write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$OUT/cells.v" ]; then
  echo "FAIL shift power: cell models not written, log $OUT/cells.log"
  exit 1
fi

# MEASUREMENT
# Each pair of netlists is shifted, dumped and priced in its own folder,
# one pair after the other on all threads, because a dumping simulation
# runs far slower than the scan check's and must end within the
# simulator's time limit. The result is the last line of the pair's log.
measure() {
  local name=$1 top=$2 top_spef=$3 slice=$4 slice_spef=$5 threads=$6
  local dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  local plusargs
  plusargs=$(python3 -B tests/scan/top_chains.py "$TOP_CHAINS" "$top" "$SLICE_CHAINS" "$slice" \
    "$OUT/cells.v" "$dir/clock_gates.v" "$dir/chains.txt" 2> "$dir/chains.log")
  if [ $? -ne 0 ] || [ -z "$plusargs" ]; then
    echo "FAIL $name: chain check, $(tail -n 1 "$dir/chains.log")"
    return
  fi

  # The bench is the top scan shift bench as the scan check runs it, with
  # the dump window bound into it and a macro model whose reads move
  # their data.
  local start=$SECONDS
  SIM_THREADS=$threads tools/simulate.sh ssc_scan_top_tb 1 unknown \
    "$OUT/cells.v" "$dir/clock_gates.v" tb/models/ICGx1_ASAP7_75t_L.sv tests/shift_power/shift_power_macro.sv \
    "$slice" "$top" tests/scan/ssc_scan_top_tb.sv tests/shift_power/shift_power_window.sv \
    $plusargs +period_ns=$PERIOD_NS +dump="$dir/shift.vcd" +window="$WINDOW" > "$dir/shift.log" 2>&1
  local code=$?
  local simulation=$((SECONDS - start))
  local last clean window macros
  last=$(grep -v -e '^\s*$' -e '^macro ' "$dir/shift.log" | tail -n 1)
  clean=$(grep -c '^chain .* 0 mismatches$' "$dir/shift.log")
  window=$(grep -c "^dump from .* for $WINDOW cycles$" "$dir/shift.log")
  macros=$(grep -c '^macro .* clock edges in the window$' "$dir/shift.log")
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ "$clean" -ne 36 ] || [ "$window" -ne 1 ] \
    || [ "$macros" -ne 72 ] || [ ! -s "$dir/shift.vcd" ]; then
    echo "FAIL $name: shift exit $code, last line '$last', $clean of 36 chains clean, $macros macros counted, log $dir/shift.log"
    return
  fi
  local edges
  edges=$(sed -n 's/^macro .*: \([0-9]*\) read and \([0-9]*\) write clock edges in the window$/\1 \2/p' "$dir/shift.log" \
    | awk '{sum += $1 + $2} END {print sum + 0}')

  # The timer counts a move to or from an unknown value as half a
  # transition, so the window must hold none, not even at its start.
  local unknown
  unknown=$(sed -n '/^\$enddefinitions/,$p' "$dir/shift.vcd" | LC_ALL=C grep -c -E '^([xXzZ]|b[01]*[xXzZ])')
  if [ "$unknown" -ne 0 ]; then
    echo "FAIL $name: $unknown unknown values in the dump window, $dir/shift.vcd"
    return
  fi

  start=$SECONDS
  STEM=$dir/power KIT_UPDATE=$KIT TOP_NETLIST=$top SLICE_NETLIST=$slice TOP_SPEF=$top_spef SLICE_SPEF=$slice_spef \
    SDC=$SDC VCD=$dir/shift.vcd VCD_SCOPE=ssc_scan_top_tb/dut \
    "$TIMER" -exit -no_splash -threads "$threads" tests/shift_power/power.tcl > "$dir/power.log" 2>&1
  code=$?
  if [ "$code" -ne 0 ] || [ "$(tail -n 1 "$dir/power.txt" 2>/dev/null)" != "verdict PASS" ]; then
    echo "FAIL $name: power exit $code, $(grep -m 1 '^ERROR' "$dir/power.log"), log $dir/power.log"
    return
  fi
  echo "$name: $(stat -c %s "$dir/shift.vcd") bytes of dump, $edges macro clock edges, $(sed -n 's/^annotated_pins //p' "$dir/power.txt") pins annotated, $(sed -n 's/^unannotated_drivers //p' "$dir/power.txt") of $(sed -n 's/^drivers //p' "$dir/power.txt") drivers without parasitics, shift $simulation s, power $((SECONDS - start)) s"
  echo "EDGES $edges"
}

echo "models in $((SECONDS - start)) s"
start=$SECONDS
measure before "$BEFORE_TOP_NETLIST" "$BEFORE_TOP_SPEF" "$BEFORE_SLICE_NETLIST" "$BEFORE_SLICE_SPEF" "$THREADS" \
  > "$OUT/before.log" 2>&1
measure after "$AFTER_TOP_NETLIST" "$AFTER_TOP_SPEF" "$AFTER_SLICE_NETLIST" "$AFTER_SLICE_SPEF" "$THREADS" \
  > "$OUT/after.log" 2>&1

failed=0
for name in before after; do
  grep -v '^EDGES ' "$OUT/$name.log"
  if [ "$(tail -n 1 "$OUT/$name.log" | cut -d ' ' -f 1)" != EDGES ]; then
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "FAIL shift power: a run did not finish, logs in $OUT"
  exit 1
fi
echo "both runs in $((SECONDS - start)) s"

# COMPARISON
python3 -B tests/shift_power/summary.py "$MACRO_LIB" "$PERIOD_NS" "$OUT/before/power.txt" "$OUT/after/power.txt" \
  "before=$(sed -n 's/^EDGES //p' "$OUT/before.log") after=$(sed -n 's/^EDGES //p' "$OUT/after.log")" || exit 1
echo "PASS shift power: before, after and saving above, reports in $OUT"
