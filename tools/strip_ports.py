#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"strip_ports: no single output declaration of {port}")
open(target, "w").write(text)
