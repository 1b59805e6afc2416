#!/bin/bash
name=$1
log=$2
shift 3
limit=${CHECK_TIMEOUT:-1800}
mkdir -p "$(dirname "$log")"

timeout "$limit" "$@" 2>&1 | tee "$log"
code=${PIPESTATUS[0]}

# VERDICT
# Only the check's own PASS line with a zero exit passes, so a crash or a cut-off run fails.
verdict=$(grep -E "^(PASS|FAIL) $name\b" "$log" | tail -1)
if [ "$code" -eq 124 ]; then
    echo "FAIL $name: timed out after $limit s"
    exit 1
elif [ -z "$verdict" ]; then
    echo "FAIL $name: ended with code $code and no verdict"
    exit 1
elif [ "$code" -ne 0 ] || [ "${verdict%% *}" != PASS ]; then
    exit 1
fi
