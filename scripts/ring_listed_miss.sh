#!/usr/bin/env bash
# Reads the log of the ring unit testbench and passes only when the bench ran to its end and every
# error it reports is a read of ID (index 00) or ITER_CAP (index 02) that returns release 1.6's value
# where the bench expects release 1.1's. Any other error, or a log without the bench's last line, fails.
set -u
log=$1
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ "$last" = "BENCH PASS" ]; then
    echo "ring_listed_miss: the bench passed, so the listed miss is gone; take it off the list"
    exit 1
fi
if ! [[ "$last" =~ ^BENCH\ FAIL:\ ([0-9]+)\ errors$ ]]; then
    echo "ring_listed_miss: FAIL, the bench did not end with its verdict: $last"
    exit 1
fi
total=${BASH_REMATCH[1]}
listed=$(grep -c -x -E 'ERROR index 00: status 0 value 474a4b03, expected 0 474a4b01|ERROR index 02: status 0 value 00000010, expected 0 00000020' "$log")
errors=$(grep -c '^ERROR' "$log")
if [ "$listed" -ne "$errors" ] || [ "$errors" -ne "$total" ]; then
    echo "ring_listed_miss: FAIL, $errors error lines and $total errors counted, of which $listed are the listed register values"
    grep '^ERROR' "$log" | grep -v -x -E 'ERROR index 00: status 0 value 474a4b03, expected 0 474a4b01|ERROR index 02: status 0 value 00000010, expected 0 00000020' | head -n 5
    exit 1
fi
echo "ring_listed_miss: listed miss only, $listed reads of ID and ITER_CAP give release 1.6's values"
