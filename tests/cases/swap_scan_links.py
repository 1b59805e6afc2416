#!/usr/bin/env python3
"""Copy a DEF with the scan inputs of two flops swapped between their nets."""
import sys

source, target, first, second = sys.argv[1:5]
first_pin = f"( {first} SCD )"
second_pin = f"( {second} SCD )"
marker = "( SWAPPED_SCAN_INPUT SCD )"

with open(source) as inp:
    text = inp.read()
for pin in (first_pin, second_pin):
    if text.count(pin) != 1:
        sys.exit(f"{pin} occurs {text.count(pin)} times, expected once")
text = text.replace(first_pin, marker).replace(second_pin, first_pin).replace(marker, second_pin)
with open(target, "w") as out:
    out.write(text)
print(f"swapped the scan inputs of {first} and {second}")
