#!/usr/bin/env python3
"""Spares used and layers changed by a metal-only change, from the start and final DEF and the change's map."""
import argparse
import collections
import re
import sys

NAME = "eco_report"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def read_nets(path, section):
    """Wiring of each net of a NETS or SPECIALNETS section, as a set of (layer, shape) per net."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = text.find(f"\nEND {section}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no {section} section")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            fail(f"unreadable statement in {section} of {path}: {statement[:60]}")
        name = statement.split()[1]
        shapes = set()
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            part = part.split("+")[0].strip()
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            vias = [word for word in words[1:] if re.match(r"^[A-Za-z]\w*$", word) and word not in ("MASK",)]
            shapes.add((layer, " ".join(words[1:])))
            for via in vias:
                cut = re.match(r"^(Via\d|TopVia\d)", via)
                if cut:
                    shapes.add((cut.group(1), via + " " + " ".join(words[1:])))
        nets[name] = (shapes, length_by_layer(shapes, units))
    return nets, units


def length_by_layer(shapes, units):
    lengths = collections.Counter()
    for layer, text in shapes:
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--kinds", default="inv nand nor aoi oai mux norb flop buf xor")
    parser.add_argument("--wire", action="append", default=[], help="a net whose routed length is reported")
    args = parser.parse_args()

    # SPARES USED
    kinds = args.kinds.split()
    used = []
    try:
        lines = open(args.map).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.map}: {error}")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5:
            fail(f"unreadable line in {args.map}: {line}")
        signal, spare, cell, x, y = words
        kind = next((kind for kind in kinds if re.match(rf"^spare_[^_]+_{kind}_\d+$", spare)), None)
        if kind is None:
            fail(f"{spare} is no spare of a known kind")
        used.append((kind, spare, cell, float(x), float(y), signal))
    if not used:
        fail(f"{args.map} lists no spare")
    print(f"spares used: {len(used)}")
    by_kind = collections.Counter(kind for kind, *_ in used)
    print("  " + ", ".join(f"{kind} {by_kind[kind]}" for kind in kinds if by_kind[kind]))
    print()
    print(f"{'kind':5s} {'spare':24s} {'cell':18s} {'x_um':>9s} {'y_um':>9s}  signal")
    for kind, spare, cell, x, y, signal in sorted(used, key=lambda row: (kinds.index(row[0]), row[5])):
        print(f"{kind:5s} {spare:24s} {cell:18s} {x:9.2f} {y:9.2f}  {signal}")
    print()

    # LAYERS
    start, _ = read_nets(args.start, "NETS")
    final, _ = read_nets(args.final, "NETS")
    start_special, _ = read_nets(args.start, "SPECIALNETS")
    final_special, _ = read_nets(args.final, "SPECIALNETS")
    added_nets = sorted(set(final) - set(start))
    removed_nets = sorted(set(start) - set(final))
    changed = collections.defaultdict(set)
    shapes_added = collections.Counter()
    shapes_removed = collections.Counter()
    length_start = collections.Counter()
    length_final = collections.Counter()
    for name in set(start) | set(final):
        before = start.get(name, (set(), collections.Counter()))
        after = final.get(name, (set(), collections.Counter()))
        length_start.update(before[1])
        length_final.update(after[1])
        if before[0] == after[0]:
            continue
        for layer, _ in before[0] ^ after[0]:
            changed[layer].add(name)
        for layer, _ in after[0] - before[0]:
            shapes_added[layer] += 1
        for layer, _ in before[0] - after[0]:
            shapes_removed[layer] += 1
    special_changed = sorted(name for name in set(start_special) | set(final_special)
                             if start_special.get(name, (None,))[0] != final_special.get(name, (None,))[0])
    layers = sorted(set(changed) | set(length_start) | set(length_final),
                    key=lambda layer: (re.sub(r"\d", "", layer), layer))
    print(f"nets: {len(start)} at the start, {len(final)} after the change, {len(added_nets)} new, "
          f"{len(removed_nets)} removed, {len(set().union(*changed.values())) if changed else 0} with changed wiring")
    print(f"supply nets with changed wiring: {len(special_changed)}" + (f" ({', '.join(special_changed)})" if special_changed else ""))
    print()
    print(f"{'layer':10s} {'nets':>6s} {'added':>7s} {'removed':>8s} {'wire start um':>14s} {'wire final um':>14s} {'added um':>10s}")
    for layer in layers:
        print(f"{layer:10s} {len(changed[layer]):6d} {shapes_added[layer]:7d} {shapes_removed[layer]:8d} "
              f"{length_start[layer]:14.1f} {length_final[layer]:14.1f} {length_final[layer] - length_start[layer]:10.1f}")
    masks = [layer for layer in layers if changed[layer]]
    print()
    print(f"layers changed (the change's masks): {' '.join(masks) if masks else 'none'}")
    new_wire = sum(sum(final[name][1].values()) for name in added_nets)
    total = sum(length_final.values()) - sum(length_start.values())
    print(f"wire of the new nets: {new_wire:.1f} um; wire added over all nets: {total:.1f} um")
    # NAMED NETS
    for name in args.wire:
        if name not in final or not final[name][1]:
            fail(f"net {name} is not routed in {args.final}")
        layers_used = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(final[name][1].items()) if length)
        print(f"wire of {name}: {sum(final[name][1].values()):.1f} um ({layers_used})")
    if removed_nets:
        fail(f"{len(removed_nets)} nets of the start are gone, first {removed_nets[0]}")
    if special_changed:
        fail(f"the supply wiring changed on {special_changed[0]}")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
