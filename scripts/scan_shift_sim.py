#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import fail, finish, simulate
from netlist import (CellLibrary, Netlist, NetlistError, library_files, model_files, reset_synchronizer_flops,
                     scan_flops)

NAME = "scan_shift_sim"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--record", required=True, help="chain record written by the stitching step")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
for path in (args.netlist, args.record):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(NAME, f"{path} is missing or empty")

# CHAIN RECORD
record = {}
for line in open(args.record):
    match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
    if match:
        record[int(match.group(1))] = (match.group(2), int(match.group(3)))
    elif line.strip():
        fail(NAME, f"unreadable line in {args.record}: {line.strip()}")
if sorted(record) != list(range(args.chains)):
    fail(NAME, f"the chain record lists chains {sorted(record)}, expected 0 to {args.chains - 1}")

# NETLIST
library = CellLibrary(library_files())
try:
    netlist = Netlist(args.netlist, library)
except NetlistError as error:
    fail(NAME, f"{args.netlist}: {error}")
flops = scan_flops(netlist)
recorded = sum(length for _, length in record.values())
print(f"{'netlist':26s} {args.netlist}")
print(f"{'scan flops':26s} {len(flops)} in the netlist, {recorded} in the chain record")

# SPARE REGISTERS
# Spare registers stand outside the chains, and may do so only with their scan enable tied low.
spares = [name for name in flops if name.startswith("spare_")]
loose_spares = [name for name in spares
                if [netlist.master(driver) for driver, _ in netlist.drivers.get(netlist.pin_net(name, "SCE"), [])
                    if driver != "="] != ["sg13g2_tielo"]]
flops = [name for name in flops if not name.startswith("spare_")]
print(f"{'spare registers':26s} {len(spares)} outside the chains, {len(loose_spares)} of them without a tied-low scan enable")

# CHAIN ORDER
# The trace only places the zeros on the reset synchronizers. The simulation decides the result, so a cut chain
# is reported by the shift itself.
traces = {}
inversions = {}
for chain in range(args.chains):
    order = []
    parity = 0
    net = f"scan_in[{chain}]"
    while len(order) <= len(flops):
        reached = [(name, pin, inverted) for name, pin, inverted in netlist.follow_buffers(net)
                   if name is None and pin == f"scan_out[{chain}]"
                   or name is not None and pin == "SCD" and netlist.master(name).startswith("sg13g2_sdf")]
        if len(reached) != 1:
            break
        name, _, inverted = reached[0]
        parity ^= inverted
        if name is None:
            inversions[chain] = parity
            break
        order.append((name, parity))
        net = netlist.pin_net(name, "Q")
    traces[chain] = order

position = {}
for chain, order in traces.items():
    for index, (name, parity) in enumerate(order):
        position[name] = (chain, index, parity)
synchronizers = reset_synchronizer_flops(netlist)

# PATTERNS
# Each chain gets its own random stream. The bits that sit on reset-synchronizer flops once the chain is full
# are forced to 0, because a synchronizer without its scan bypass would then reset the chains in mid-shift.
longest = max(length for _, length in record.values())
cycles = 2 * longest + 16
streams = []
for chain in range(args.chains):
    length = record[chain][1]
    generator = random.Random(1000 + chain)
    bits = [generator.randint(0, 1) for _ in range(cycles)]
    for name in synchronizers:
        if name in position and position[name][0] == chain:
            _, index, parity = position[name]
            if index < length:
                bits[length - 1 - index] = parity
    streams.append(bits)
pattern_file = os.path.join(args.out, "patterns.mem")
with open(pattern_file, "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")

# SIMULATION
here = os.path.dirname(os.path.abspath(__file__))
files = model_files(netlist) + [args.netlist, os.path.join(here, "scan_shift_tb.sv")]
code, lines = simulate(os.path.abspath(args.simulator), "scan_shift_tb", files,
                       [f"+patterns={os.path.abspath(pattern_file)}", f"+cycles={cycles}"], args.out, args.timeout)
if code is None:
    fail(NAME, f"the simulation ran past {args.timeout} s")
samples = {}
for line in lines:
    match = re.match(r"SHIFT (\d+) ([01]+) (\S+)$", line)
    if match:
        samples[int(match.group(1))] = match.group(3)
if code != 0 or f"SHIFT DONE {cycles}" not in lines or len(samples) != cycles:
    tail = [line for line in lines if not line.startswith("SHIFT")][-3:]
    fail(NAME, f"the simulation ended with code {code} after {len(samples)} of {cycles} cycles: {' | '.join(tail)}")

# CHECK
# A sample taken before edge t holds the bit shifted in at edge t - L for a chain of L flops. Every delay that
# fits the whole stream is listed, so an extra or missing flop shows as a different length.
failures = []
print(f"{'shift cycles':26s} {cycles}")
print(f"{'reset synchronizer flops':26s} {len(synchronizers)}, "
      f"{sum(name in position for name in synchronizers)} loaded with 0 on a traced chain")
print("chain  clock    length  traced  sync  measured")
for chain in range(args.chains):
    clock, length = record[chain]
    parity = inversions.get(chain, 0)
    output = [samples[cycle][args.chains - 1 - chain] for cycle in range(cycles)]
    fits = [delay for delay in range(1, cycles - 8)
            if all(output[cycle] == str(streams[chain][cycle - delay] ^ parity) for cycle in range(delay, cycles))]
    unknown = sum(value not in "01" for value in output[length:])
    zeros = sum(1 for name in synchronizers if position.get(name, (None,))[0] == chain)
    measured = ",".join(map(str, fits)) or "none"
    print(f"{chain:5d}  {clock:7s}  {length:6d}  {len(traces[chain]):6d}  {zeros:4d}  {measured}")
    if fits != [length]:
        first = next((cycle for cycle in range(length, cycles)
                      if output[cycle] != str(streams[chain][cycle - length] ^ parity)), None)
        failures.append(f"chain {chain} does not shift through {length} flops "
                        f"(first wrong bit at cycle {first}, {unknown} unknown bits)")
if recorded != len(flops):
    failures.append(f"{len(flops) - recorded} scan flops are in no recorded chain")
if loose_spares:
    failures.append(f"{len(loose_spares)} spare registers have a scan enable that is not tied low ({loose_spares[0]})")
if not synchronizers:
    failures.append("no reset-synchronizer flop was found, so the synchronizer bypass went unchecked")
elif any(name not in position for name in synchronizers):
    missing = [name for name in synchronizers if name not in position]
    failures.append(f"{len(missing)} reset-synchronizer flops are on no traced chain ({missing[0]})")
finish(NAME, failures)
