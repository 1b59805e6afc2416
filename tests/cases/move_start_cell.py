#!/usr/bin/env python3
"""Copy a DEF with one placed instance moved east by a number of sites."""
import re
import sys

source, target, name, sites = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
site_width = 480
pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ .*\+ PLACED \( )(\d+) (\d+)( \) \S+ ;)$")

moved = 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        match = pattern.match(line.rstrip("\n"))
        if match:
            x = int(match.group(2)) + sites * site_width
            line = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}\n"
            moved += 1
        out.write(line)

if moved != 1:
    sys.exit(f"{name}: {moved} placed instances matched, expected one")
print(f"moved {name} by {sites} sites")
