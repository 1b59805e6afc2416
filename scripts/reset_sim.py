#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import fail, finish, simulate
from netlist import CellLibrary, Netlist, NetlistError, library_files, model_files

NAME = "reset_sim"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
    fail(NAME, f"{args.netlist} is missing or empty")

# PORTS
try:
    netlist = Netlist(args.netlist, CellLibrary(library_files()))
except NetlistError as error:
    fail(NAME, f"{args.netlist}: {error}")
missing = [port for port in ("fill_ready", "edge_valid", "reg_ack", "scan_out") if port not in netlist.ports]
if missing:
    fail(NAME, f"the netlist has no port {missing[0]}")

# SIMULATION
here = os.path.dirname(os.path.abspath(__file__))
files = model_files(netlist) + [args.netlist, os.path.join(here, "reset_sim_tb.sv")]
code, lines = simulate(os.path.abspath(args.simulator), "reset_sim_tb", files, [], args.out, args.timeout)
if code is None:
    fail(NAME, f"the simulation ran past {args.timeout} s")
summary = next((line for line in lines if line.startswith("RESET DONE")), None)
if summary is None:
    tail = [line for line in lines if not line.startswith(("UNKNOWN", "PHASE"))][-3:]
    fail(NAME, f"the simulation ended with code {code} before its last step: {' | '.join(tail)}")

# RESULTS
counts = dict(re.findall(r"(\w+)=(\d+)", summary))
phases = [line.split(None, 2)[1:] for line in lines if line.startswith("PHASE")]
unknown = [line.split() for line in lines if line.startswith("UNKNOWN")]
print(f"{'netlist':30s} {args.netlist}")
for time, event in phases:
    print(f"{event + ' at':30s} {float(time) / 1000:.1f} ns")
print(f"{'samples':30s} {counts['vec_samples']} on vec_clk, {counts['reg_samples']} on reg_clk")
print(f"{'unknown samples':30s} {counts['unknowns']}")
failures = []
for port, number in sorted(Counter(fields[2] for fields in unknown).items()):
    first = min(float(fields[1]) for fields in unknown if fields[2] == port) / 1000
    last = max(float(fields[1]) for fields in unknown if fields[2] == port) / 1000
    print(f"  {port:14s} {number:5d} samples, {first:.1f} to {last:.1f} ns")
    failures.append(f"{port} is unknown in {number} samples from {first:.1f} ns")
if code != 0:
    failures.append(f"the simulation ended with code {code}")
if int(counts["vec_samples"]) < 100 or int(counts["reg_samples"]) < 40:
    failures.append("too few samples were taken")
finish(NAME, failures)
