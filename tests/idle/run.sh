#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 2

# INPUTS
# DESIGN: the design description whose RTL is run. RTL_DIR, when set, takes
# every file of it from that folder instead (a mutant's copy). SIM: the
# project's simulator, or verilator.
# Exit 0 on a pass, 1 when the bench fails, 2 when it can't be built or
# gives no verdict.
DESIGN=${DESIGN:-build/shift_eco/designs/ssc_top.json}
RTL_DIR=${RTL_DIR:-}
SIM=${SIM:-simulator}
OUT=${OUT:-build/idle}
PERIOD_NS=0.943
PLUSARGS=${PLUSARGS:-+seed=1}
mkdir -p "$OUT"

if [ ! -s "$DESIGN" ]; then
  echo "FAIL idle: no $DESIGN (make shift-eco-rtl writes it)"
  exit 2
fi
rtl=$(python3 - "$DESIGN" "$RTL_DIR" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
if design["top"] != "ssc_top":
    sys.exit("the bench drives ssc_top, not " + design["top"])
files = design["files"]
if sys.argv[2]:
    files = [os.path.join(sys.argv[2], os.path.basename(name)) for name in files]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing " + " ".join(missing))
print(" ".join(files))
EOF
) || { echo "FAIL idle: the file list of $DESIGN can't be read"; exit 2; }
bench=(tests/idle/ssc_idle_monitor.sv tests/idle/ssc_idle_icg.sv tb/models/fakeregfile_64x64.sv $rtl
  tests/idle/ssc_idle_tb.sv)
log=$OUT/idle.log
start=$SECONDS

# RUN
case $SIM in
  simulator)
    SIM_THREADS=${SIM_THREADS:-1} tools/simulate.sh ssc_idle_tb 1 unknown \
      "${bench[@]}" $PLUSARGS +period_ns=$PERIOD_NS > "$log" 2>&1
    code=$?
    ;;
  verilator)
    rm -rf "$OUT/obj"
    verilator --binary --timing --assert -j "${BUILD_THREADS:-4}" --timescale 1ns/1ps -Wno-fatal \
      --top-module ssc_idle_tb -Mdir "$OUT/obj" "${bench[@]}" > "$OUT/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$OUT/obj/Vssc_idle_tb" ]; then
      echo "FAIL idle: bench build failed, log $OUT/build.log"
      grep -E '^%Error' "$OUT/build.log" | head -n 5 | sed 's/^/  /'
      exit 2
    fi
    echo "bench built in $((SECONDS - start)) s"
    start=$SECONDS
    "$OUT/obj/Vssc_idle_tb" $PLUSARGS +period_ns=$PERIOD_NS > "$log" 2>&1
    code=$?
    ;;
  *)
    echo "FAIL idle: unknown SIM '$SIM', simulator or verilator"
    exit 2
    ;;
esac

# VERDICT
# The bench's verdict must be its last line ahead of the simulator's own
# report. A run that ends on the watchdog, or with neither a verdict nor a
# failed assertion, could not be judged.
grep -E '^(macros|beats|scan_en) |^(read|write): ' "$log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE '^FAIL|^%Error' "$log"; then
  echo "PASS idle: every macro clock and enable follows its port enable and scan_en ($((SECONDS - start)) s)"
  exit 0
fi
echo "FAIL idle: exit $code, last line '$last', log $log ($((SECONDS - start)) s)"
{ grep -E '^FAIL' "$log" | head -n 8; grep -iE '^(%Error|error)' "$log" | head -n 3; } | sed 's/^/  /'
if grep -q '^FAIL watchdog' "$log"; then
  exit 2
fi
if [ -n "$verdict" ] || grep -qi 'assertion failed' "$log"; then
  exit 1
fi
exit 2
