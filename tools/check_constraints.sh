#!/bin/bash
set -u
if [ $# -ne 5 ]; then
    echo "usage: check_constraints.sh LEVEL SDC SYNTH_LOG PLACED_ODB OUT_DIR"
    exit 2
fi
level=$1
sdc=$2
synth_log=$3
odb=$4
out=$5
failures=0

fail() {
    echo "FAIL: $*"
    failures=$((failures + 1))
}

show() {
    head -n 12 "$1" | sed 's/^/    /'
    lines=$(wc -l < "$1")
    if [ "$lines" -gt 12 ]; then
        echo "    ... $lines lines in $1"
    fi
}

mkdir -p "$out"

# SYNTHESIS LOG
# SDC-001 and SDC-002: a constraint failed or named nothing. SDC-003: flops
# that no clock reaches. SDC-006: ports without a delay.
if [ ! -s "$synth_log" ]; then
    fail "no synthesis log $synth_log"
elif ! grep -q "FLOW-040" "$synth_log"; then
    fail "synthesis log $synth_log has no result line (FLOW-040)"
else
    grep -E "\[SDC-00[1236]\]|^ERROR" "$synth_log" > "$out/synth_findings.txt"
    if [ -s "$out/synth_findings.txt" ]; then
        fail "synthesis log has constraint findings:"
        show "$out/synth_findings.txt"
    fi
fi

# LAYOUT LOGS
# Warnings of names that match nothing (STA-0349, 0363, 0366) or of
# exceptions left empty (STA-0471) in the layout stages so far.
shopt -s nullglob
for log in "$(dirname "$synth_log")"/[2-7]_*.log; do
    if grep -E "\[WARNING STA-0(349|363|366|471)\]" "$log" > "$out/layout_findings.txt"; then
        fail "unmatched constraints in $log:"
        show "$out/layout_findings.txt"
    fi
done

# PLACED DESIGN
if [ ! -s "$odb" ]; then
    fail "no placed design $odb"
else
    ODB=$odb SDC=$sdc FLOW_DIR=flow \
        timeout 600 ${LAYPNR:-laypnr} -exit flow/check_constraints.tcl > "$out/check_setup.log" 2>&1
    status=$?
    log=$out/check_setup.log
    if [ $status -ne 0 ]; then
        fail "the timer stopped with status $status (see $log)"
    elif ! grep -q "^CONSTRAINTS READ END" "$log" || ! grep -q "^CHECK SETUP END" "$log"; then
        fail "the timer's log $log is incomplete"
    else
        sed -n '/^CONSTRAINTS READ BEGIN/,/^CHECK SETUP END/p' "$log" \
            | grep -v -E "^(CONSTRAINTS READ|CHECK SETUP) (BEGIN|END)$|^read .* generated-by:" > "$out/placed_findings.txt"
        if [ -s "$out/placed_findings.txt" ]; then
            fail "constraints on the placed design:"
            show "$out/placed_findings.txt"
        fi
    fi
fi

if [ $failures -ne 0 ]; then
    echo "check-constraints $level: $failures failed"
    exit 1
fi
echo "check-constraints $level: passed"
