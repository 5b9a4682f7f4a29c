#!/bin/sh
# Runs one of the project's own checks against the pending list: a failure
# stands only when the list names the check, and a listed check that passes
# fails, so that its row is removed.
list=tb/pending
key=$1
shift
if "$@"; then
    if grep -q "^$key[[:space:]]" "$list"; then
        echo "FAIL  $key passes but $list still lists it: remove the row"
        exit 1
    fi
    exit 0
fi
if grep -q "^$key[[:space:]]" "$list"; then
    echo "OPEN  $key fails as $list lists it"
    exit 0
fi
echo "FAIL  $key"
exit 1
