#!/bin/sh
log=$1
script=$2
mkdir -p "$(dirname "$log")"

# The tool's read, write and info lines go to the log only, and the check's figures stay on the screen.
laypnr -threads "${THREADS:-4}" -no_splash -exit "$script" > "$log" 2>&1
code=$?
grep -v -E '^(read |wrote |generated-by|\[INFO )' "$log"
exit $code
