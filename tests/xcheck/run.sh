#!/bin/bash
set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=build/tb/xcheck
PERIOD_NS=0.943
mkdir -p "$OUT"

rtl=$(python3 flow/rtl_files.py ssc_top rtl/*.sv) || exit 1
for replacement in "$@"; do
  if [ ! -f "$replacement" ]; then
    echo "FAIL xcheck: no file $replacement"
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
    echo "FAIL xcheck: $name replaces no RTL file"
    exit 1
  fi
  rtl=$swapped
done

# Registers, memories and bench variables all start unknown in this run.
log=$OUT/xcheck.log
tools/simulate.sh ssc_top_tb 1 unknown \
  model/ssc_ref_pkg.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  $rtl tb/ssc_top_tb.sv +test=xcheck +period_ns="$PERIOD_NS" > "$log" 2>&1
code=$?

last=$(grep -v '^\s*$' "$log" | tail -n 1)
unknown=$(grep -c 'unknown' "$log")
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$unknown" -eq 0 ]; then
  echo "PASS xcheck: no unknown control output after reset"
  exit 0
fi
echo "FAIL xcheck: exit $code, last line '$last', $unknown lines on unknown values, log $log"
{ grep '^FAIL' "$log" | head -n 5; grep -E '^(ERROR|%Error)' "$log" | head -n 3; } | sed 's/^/  /'
exit 1
