#!/usr/bin/env bash
# Runs one check with a time limit; a crash, a time-out or a missing verdict fails it
#   run_check.sh NAME LOG COMMAND...
set -uo pipefail

name=$1
log=$2
shift 2
time_limit=${TIME_LIMIT:-1200}
mkdir -p "$(dirname "$log")"

timeout "$time_limit" "$@" > "$log" 2>&1
status=$?

# The tools' own progress lines stay in the log.
grep -v -E '^(\[INFO|\[WARNING|read |wrote |generated-by)' "$log"

if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after $time_limit s, see $log"
    exit 1
elif [ $status -ne 0 ]; then
    grep -q '^FAIL' "$log" || echo "FAIL $name: ended with status $status and no verdict, see $log"
    exit 1
elif ! grep -q 'PASS' "$log"; then
    echo "FAIL $name: ended without a verdict, see $log"
    exit 1
fi
