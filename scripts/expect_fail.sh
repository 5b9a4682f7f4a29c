#!/usr/bin/env bash
# Runs a check on a bad input and passes only if it fails with the expected message
#   expect_fail.sh NAME PATTERN LOG COMMAND...
set -uo pipefail

name=$1
pattern=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

timeout "${TIME_LIMIT:-600}" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL $name: passed on its bad input, see $log"
    exit 1
elif [ $status -eq 124 ]; then
    echo "FAIL $name: timed out on its bad input, see $log"
    exit 1
elif ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: failed without the expected message '$pattern', see $log"
    tail -3 "$log"
    exit 1
fi
echo "$name: fails as expected: $(grep -m1 -- "$pattern" "$log")"
