#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--fault", choices=["metal3", "single-width"], default="metal3")
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(Metal[45]) \( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")

# LONGEST TRUNK SEGMENT
# The change goes on the longest double-width segment of a clock net under the non-default rule, so that the
# fault lies far from any pin.
best = None
net = None
in_nets = False
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    if not in_nets:
        continue
    if re.match(r"^\s*- ", line):
        net = line.split()[1]
        rule = False
    if "NONDEFAULTRULE" in line and "USE CLOCK" in line:
        rule = True
    match = segment.match(line)
    if match and rule and "TAPER" not in line:
        x_start, y_start = int(match.group(3)), int(match.group(4))
        x_end = x_start if match.group(5) == "*" else int(match.group(5))
        y_end = y_start if match.group(6) == "*" else int(match.group(6))
        span = abs(x_end - x_start) + abs(y_end - y_start)
        if best is None or span > best[0]:
            best = (span, index, net)
if best is None:
    sys.exit(f"no double-width clock segment in {args.def_file}")

# FAULT
span, index, net = best
match = segment.match(lines[index])
if args.fault == "metal3":
    lines[index] = f"{match.group(1)}Metal3 ( {match.group(3)} {match.group(4)} ) ( {match.group(5)} {match.group(6)} )" \
                   f"{match.group(7)}"
else:
    lines[index] = f"{match.group(1)}{match.group(2)} TAPER ( {match.group(3)} {match.group(4)} ) " \
                   f"( {match.group(5)} {match.group(6)} ){match.group(7)}"
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"{net}: segment of {span} database units at line {index + 1} made {args.fault}")
