#!/bin/bash
set -u
cd "$(dirname "$0")/.." || exit 1

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

# $1 group, $2 step name, then the command; appends PASS or FAIL to the group's file
step() {
  local group=$1
  local name=$2
  shift 2
  local log=$OUT/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >> "$OUT/$group.result"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), log $log"
      tail -n 15 "$log" | sed 's/^/  /'
    } >> "$OUT/$group.result"
    return 1
  fi
}

# A sign-off run passes here on PARTIAL, the best verdict of --only and --early.
signoff_partial() {
  local out
  out=$(signoff run "$@" 2>&1)
  local code=$?
  echo "$out"
  [ "$code" -eq 0 ] && echo "$out" | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

slice_function() {
  step slice slice-function signoff_partial signoff/ssc_slice.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$OUT/signoff/ssc_slice-function"
}

top_function() {
  step top top-function signoff_partial signoff/ssc_top.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$OUT/signoff/ssc_top-function"
}

# Each step of the layout group needs the one before it.
layout_group() {
  step layout slice-layout make layout-slice || return
  step layout slice-constraints make check-constraints-slice
  step layout slice-equivalence make equiv-slice
  step layout slice-floorplan make check-floorplan
  step layout slice-early signoff_partial signoff/ssc_slice.toml \
    --early build/ssc_slice/7_dplace.def --out "$OUT/signoff/ssc_slice-early"
  step layout top-synthesis make views-slice synth-top || return
  step layout top-early signoff_partial signoff/ssc_top.toml \
    --early build/ssc_top/1_synth.v --out "$OUT/signoff/ssc_top-early"
}

# Release 1.2: the patched RTL's descriptions and benches at both levels,
# and the staging macro bench against scan_en. The configurations name
# the updated kit's Liberty, which the kit update step writes.
shift_eco_group() {
  step shift shift-eco-rtl make shift-eco-rtl kit-update || return
  step shift shift-eco-slice-function signoff_partial signoff/ssc_slice_shift_eco.toml \
    --only lock,design,bench -j 2 --out "$OUT/signoff/ssc_slice_shift_eco-function"
  step shift shift-eco-top-function signoff_partial signoff/ssc_top_shift_eco.toml \
    --only lock,design,bench -j 2 --out "$OUT/signoff/ssc_top_shift_eco-function"
  step shift idle-rtl make check-idle-rtl
}

# Release 1.3: the 1.20 GHz grade's lock and descriptions at both levels,
# and its slice placed at 833 ps on the updated kit under the early check.
# The grade's floorplan reads the committed pin tables, so no build of the
# 943 ps grade is needed.
grade_group() {
  step grade grade-slice-function signoff_partial signoff/ssc_slice_1200.toml \
    --only lock,design -j 2 --out "$OUT/signoff/ssc_slice_1200-function"
  step grade grade-top-function signoff_partial signoff/ssc_top_1200.toml \
    --only lock,design -j 2 --out "$OUT/signoff/ssc_top_1200-function"
  step grade grade-slice-layout make grade-place-slice || return
  step grade grade-slice-early signoff_partial signoff/ssc_slice_1200.toml \
    --early build/g1200/ssc_slice/7_dplace.def --out "$OUT/signoff/ssc_slice_1200-early"
}

# Release 1.4: the metal-only ECO's lock, descriptions and patched benches
# at both levels. Its layouts start from the signed-off base and stay out.
metal_eco_group() {
  step metal metal-eco-slice-function signoff_partial signoff/ssc_slice_1200_metal_eco.toml \
    --only lock,design,bench -j 2 --out "$OUT/signoff/ssc_slice_1200_metal_eco-function"
  step metal metal-eco-top-function signoff_partial signoff/ssc_top_1200_metal_eco.toml \
    --only lock,design,bench -j 2 --out "$OUT/signoff/ssc_top_1200_metal_eco-function"
}

# Release 1.5: the settle ECO's lock, descriptions and patched benches of
# the three tops. Its layouts start from the signed-off databases and stay
# out.
settle_eco_group() {
  step settle settle-eco-top-function signoff_partial signoff/ssc_top_settle_eco.toml \
    --only lock,design,bench -j 2 --out "$OUT/signoff/ssc_top_settle_eco-function"
  step settle settle-eco-grade-top-function signoff_partial signoff/ssc_top_1200_settle_eco.toml \
    --only lock,design -j 2 --out "$OUT/signoff/ssc_top_1200_settle_eco-function"
  step settle settle-eco-metal-top-function signoff_partial signoff/ssc_top_1200_metal_settle_eco.toml \
    --only lock,design,bench -j 2 --out "$OUT/signoff/ssc_top_1200_metal_settle_eco-function"
}

# The patched RTL, the updated kit and the grade's descriptions are shared
# by the groups below, so they are written once before the groups start.
step prepare shared-inputs make shift-eco-rtl kit-update grade-designs metal-eco-rtl settle-eco-rtl

slice_function &
top_function &
layout_group &
shift_eco_group &
grade_group &
metal_eco_group &
settle_eco_group &
wait

cat "$OUT"/prepare.result "$OUT"/slice.result "$OUT"/top.result "$OUT"/layout.result "$OUT"/shift.result "$OUT"/grade.result \
  "$OUT"/metal.result "$OUT"/settle.result 2>/dev/null
passed=$(cat "$OUT"/*.result 2>/dev/null | grep -c "^PASS")
failed=$(cat "$OUT"/*.result 2>/dev/null | grep -c "^FAIL")
expected=23
missing=$((expected - passed - failed))
if [ "$missing" -gt 0 ]; then
  echo "$missing steps did not run, after a failed step before them"
  failed=$((failed + missing))
fi
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
