#!/bin/sh
# Runs one of the project's own checks against the pending list: a failure
# stands only when the list names the check, and a listed check that passes
# fails, so that its row is removed.
list=${PENDING_FILE:-tb/pending}
key=$1
shift
output=$(mktemp)
status_file=$(mktemp)
trap 'rm -f "$output" "$status_file"' EXIT

{ "$@" 2>&1; echo $? > "$status_file"; } | tee "$output"
status=$(cat "$status_file")

if [ "$status" -eq 0 ]; then
    if grep -q "^$key[[:space:]]" "$list"; then
        echo "FAIL  $key passes but $list still lists it: remove the row"
        exit 1
    fi
    exit 0
fi

# A check that could not run is no listed miss.
if grep -q -E 'timed out after|no verdict|without a verdict|missing input|No rule to make target' "$output"; then
    echo "FAIL  $key could not run"
    exit 1
fi
if grep -q "^$key[[:space:]]" "$list"; then
    echo "OPEN  $key fails as $list lists it"
    exit 0
fi
echo "FAIL  $key"
exit 1
