#!/usr/bin/env bash
# Cloquet-MQE placed-stage gate, reading the log of check_placed.tcl
set -u
log=$1
if [ ! -s "$log" ]; then
    echo "check_placed: FAIL no log at $log"
    exit 1
fi
failures=0

# Count constraint objects that match nothing
for mark in sdc endpoints; do
    if ! grep -q "check_placed: $mark end" "$log"; then
        echo "check_placed: FAIL the $mark section did not finish"
        failures=$((failures + 1))
    fi
done
unmatched=$(sed -n '/check_placed: sdc begin/,/check_placed: sdc end/p' "$log" | grep -c 'WARNING\|ERROR')
if [ "$unmatched" -gt 0 ]; then
    sed -n '/check_placed: sdc begin/,/check_placed: sdc end/p' "$log" | grep 'WARNING\|ERROR' | head -5
    echo "check_placed: FAIL $unmatched warnings while reading the constraints"
    failures=$((failures + 1))
else
    echo "check_placed: every constraint object matches"
fi

# Count unconstrained endpoints
open=$(sed -n '/check_placed: endpoints begin/,/check_placed: endpoints end/p' "$log" | grep -vc 'check_placed:')
if [ "$open" -gt 0 ]; then
    sed -n '/check_placed: endpoints begin/,/check_placed: endpoints end/p' "$log" | grep -v 'check_placed:' | head -5
    echo "check_placed: FAIL $open lines of unconstrained endpoints"
    failures=$((failures + 1))
else
    echo "check_placed: no unconstrained endpoint"
fi

# Take the verdicts of the Tcl part
if grep -q "check_placed: FAIL" "$log" || ! grep -q "check_placed: pass" "$log"; then
    grep "check_placed: FAIL" "$log"
    failures=$((failures + 1))
fi
if [ "$failures" -gt 0 ]; then
    echo "check_placed: $failures failures"
    exit 1
fi
echo "check_placed: pass"
