#!/usr/bin/env python3
import re
import sys

# One spare register's scan enable moves from its tie net onto scan_en, in a copy of the placed DEF.
source, target = sys.argv[1], sys.argv[2]
spare = sys.argv[3] if len(sys.argv) > 3 else "spare_g0_flop_0"
text = open(source).read()
start = text.index("\nNETS ")
pin = f"( {spare} SCE )"
if text.count(pin) != 1:
    sys.exit(f"{spare} SCE is on {text.count(pin)} nets of {source}")
text = text.replace(pin, "", 1)
match = re.compile(r"^\s*- scan_en\b", re.M).search(text, start)
if not match:
    sys.exit(f"{source} has no net scan_en")
text = text[:match.end()] + " " + pin + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"{spare}: scan enable moved onto scan_en")
