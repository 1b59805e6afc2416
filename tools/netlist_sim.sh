#!/bin/sh
top=$1
file_list=$2
shift 2

# The kit's cells carry only zero-delay specify blocks, so timing is switched off rather than annotated.
exec poppy sim --top "$top" -f "$file_list" -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" "$@"
