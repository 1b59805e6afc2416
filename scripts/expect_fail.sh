#!/bin/bash
name=$1
reason=$2
log=$3
shift 4
mkdir -p "$(dirname "$log")"

timeout "${CHECK_TIMEOUT:-1800}" "$@" > "$log" 2>&1
code=$?
tail -12 "$log"

# VERDICT
# The check must fail by its own FAIL line and for the reason that the fault was made for.
verdict=$(grep -E "^(PASS|FAIL) $name\b" "$log" | tail -1)
if [ "$code" -ne 0 ] && [ "$code" -ne 124 ] && echo "$verdict" | grep -qE "^FAIL $name: .*$reason"; then
    echo "EXPECTED FAIL $name"
    exit 0
fi
echo "FAIL ${name}_fault: the check did not fail for '$reason' (code $code)"
exit 1
