#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise SystemExit(f"{report}: a path without start, end, group or slack")
        found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1)))
    if not found:
        raise SystemExit(f"{report}: no path")
    return found


def main():
    parser = argparse.ArgumentParser(description="Five worst setup and hold paths of a sign-off run, by corner")
    parser.add_argument("--signoff", required=True, type=Path, help="folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    timing = args.signoff / "timing"
    modes = sorted(path.name for path in timing.iterdir()) if timing.is_dir() else []
    if not modes:
        raise SystemExit(f"{timing}: no timing reports")
    for mode in modes:
        for corner in sorted(path.name for path in (timing / mode).iterdir()):
            for check, name in CHECKS.items():
                report = timing / mode / corner / name
                if not report.is_file():
                    raise SystemExit(f"{report}: missing")
                print(f"{mode} {corner} {check}")
                for slack, group, start, end in sorted(paths(report))[:args.count]:
                    print(f"  {slack:7.3f}  {group:13s} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
