#!/bin/bash
# usage: layout_sum.sh SUM_FILE DEF
sum_file=$1
def=$2

expected=$(awk 'NF == 2 {print $1; exit}' "$sum_file" 2>/dev/null)
if [ -z "$expected" ]; then
    echo "FAIL layout_sum: no checksum in $sum_file"
    exit 1
fi
if [ ! -s "$def" ]; then
    echo "FAIL layout_sum: no DEF at $def"
    exit 1
fi

actual=$(sha256sum < "$def" | cut -d ' ' -f 1)
echo "release DEF  $expected"
echo "built DEF    $actual  $def"
if [ "$actual" = "$expected" ]; then
    echo "PASS layout_sum: the built block is the released one byte for byte"
else
    echo "FAIL layout_sum: the built block differs from the released one"
    exit 1
fi
