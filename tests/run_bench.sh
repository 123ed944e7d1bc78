#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench.sh
# Run one check's bench and print its verdict
# ----------------------------------------------------------------------------
# Usage: tests/run_bench.sh CHECK LOG SECONDS COMMAND..
# The bench prints the summary line "CHECK: PASS .." or "CHECK: FAIL ..". A
# run that ends without one, exits non-zero or overruns fails here.
set -uo pipefail

check=$1
log=$2
seconds=$3
shift 3
mkdir -p "$(dirname "$log")"

status=0
timeout "$seconds" "$@" > "$log" 2>&1 || status=$?
grep -E '^(chain|cycle) ' "$log"

if [ $status -eq 0 ] && grep -q "^$check: PASS" "$log"; then
    grep "^$check: PASS" "$log"
    exit 0
fi
if grep -q "^$check: FAIL" "$log"; then
    grep "^$check: FAIL" "$log"
elif [ $status -eq 124 ]; then
    echo "$check: FAIL time-out after $seconds s, log in $log"
else
    tail -5 "$log"
    echo "$check: FAIL simulator exit $status, log in $log"
fi
exit 1
