#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

NAME = "em_report"
TOLERANCE = 0.011
BUCKET = 20.0
VIA_REACH = 3.0
FED_TOLERANCE = 0.02


class InputError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{what} not found or empty: {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY LEF
class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.limit = None
        self.width = None


def read_lef(path):
    layers = []
    current = None
    for number, line in enumerate(need(path, "technology LEF").read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = Layer(words[1], None)
        elif current and words[0] == "TYPE":
            current.kind = words[1].rstrip(";")
            if current.kind in ("ROUTING", "CUT"):
                layers.append(current)
        elif current and words[0] == "WIDTH" and len(words) == 3 and current.width is None:
            current.width = float(words[1])
        elif current and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise InputError(f"{path}:{number}: only a single AVERAGE current density is understood")
            try:
                current.limit = float(words[2].rstrip(";"))
            except ValueError:
                raise InputError(f"{path}:{number}: the current density is not a number")
        elif current and words[0] == "ACCURRENTDENSITY":
            raise InputError(f"{path}:{number}: ACCURRENTDENSITY is not understood, only average limits are")
        elif current and words[0] == "END" and len(words) == 2 and words[1] == current.name:
            current = None
    return layers


def cut_between(layers, bottom, top):
    names = [layer.name for layer in layers]
    if bottom not in names or top not in names:
        raise InputError(f"no layers {bottom} and {top} in the technology LEF")
    low, high = names.index(bottom), names.index(top)
    if high != low + 2 or layers[low + 1].kind != "CUT":
        raise InputError(f"{bottom} and {top} are not joined by one cut layer")
    return layers[low + 1]


# WORST ITEM PER LAYER
class Worst:
    def __init__(self):
        self.items = {}
        self.counts = defaultdict(int)
        self.over = []

    def add(self, layer, ratio, current_ma, size, place, target):
        self.counts[layer] += 1
        entry = (ratio, current_ma, size, place)
        if layer not in self.items or ratio > self.items[layer][0]:
            self.items[layer] = entry
        if ratio > target:
            self.over.append((ratio, layer, current_ma, size, place))


# SUPPLY SHAPES
class Buckets:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for key in self.keys(box):
            self.cells[key].append(item)

    @staticmethod
    def keys(box):
        x_low, y_low, x_high, y_high = box
        for i in range(int(x_low // BUCKET), int(x_high // BUCKET) + 1):
            for j in range(int(y_low // BUCKET), int(y_high // BUCKET) + 1):
                yield i, j

    def near(self, x, y):
        return self.cells.get((int(x // BUCKET), int(y // BUCKET)), [])


def inside(box, x, y, margin=TOLERANCE):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_supply(path):
    shapes = defaultdict(Buckets)
    vias = defaultdict(Buckets)
    straps = []
    sram_pins = defaultdict(set)
    counts = defaultdict(int)
    for number, line in enumerate(need(path, "supply shape list").read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "SBOX":
                net, layer, box = words[1], words[2], tuple(map(float, words[3:7]))
                shapes[net, layer].add(box, (box, "rail" if layer == "Metal1" else "strap"))
                if layer == "TopMetal1":
                    straps.append((net, box))
            elif words[0] == "VBOX":
                net, layer, box = words[1], words[2], tuple(map(float, words[3:7]))
                shapes[net, layer].add(box, (box, "via pad"))
            elif words[0] == "MPIN":
                net, inst, pin, layer, box = words[1], words[2], words[3], words[4], tuple(map(float, words[5:9]))
                shapes[net, layer].add(box, (box, f"SRAM pin {plain(inst)}/{pin}"))
                sram_pins[net].add(pin)
            elif words[0] == "SVIA":
                net, name, bottom, top, cuts = words[1], words[2], words[3], words[4], int(words[5])
                box = tuple(map(float, words[6:10]))
                vias[net, bottom, top].add(box, [box, name, cuts, 0.0])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot read the line")
        counts[words[0]] += 1
    if not counts["SBOX"] or not counts["SVIA"]:
        raise InputError(f"{path}: no supply straps or vias")
    return shapes, vias, straps, counts, sram_pins


def arrays(vias, net, top=None):
    found = {}
    for (owner, bottom, upper), buckets in vias.items():
        if owner == net and top in (None, upper):
            for items in buckets.cells.values():
                for item in items:
                    found[id(item)] = (bottom, upper, item)
    return found.values()


def gap(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def segment_width(box, x0, y0, x1, y1):
    if abs(y1 - y0) < 1e-6:
        return box[3] - box[1]
    if abs(x1 - x0) < 1e-6:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def grid_part(args, layers, worst, notes):
    by_name = {layer.name: layer for layer in layers}
    shapes, vias, straps, counts, sram_pins = read_supply(args.supply)
    folder = Path(args.record)
    corner, volts, power_mw = read_power_corner(folder)
    if abs(volts - args.volts) > 1e-6:
        raise InputError(f"the grid's currents are at {volts:g} V and the tree nets' at {args.volts:g} V")
    notes.append(f"grid currents: the sign-off's static analysis of each supply net with its instance power at "
                 f"{corner} ({volts:g} V, {power_mw:.1f} mW, {power_mw / volts:.1f} mA), fed at the TopMetal1 pins")
    summary = []
    rails = (0.0, 0.0, 0.0, "")
    for net in ("VDD", "VSS"):
        path = need(folder / "ir" / f"{net}.current.csv", f"current table of {net}")
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise InputError(f"{path}: not the current table header")
            resistors = pin_pieces = 0
            for number, row in enumerate(rows, 2):
                if len(row) != 7:
                    raise InputError(f"{path}:{number}: {len(row)} fields where 7 are expected")
                try:
                    x0, y0, x1, y1, amperes = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
                except ValueError:
                    raise InputError(f"{path}:{number}: a coordinate or current is not a number")
                resistors += 1
                current_ma = abs(amperes) * 1e3
                if row[0] == row[3]:
                    layer = row[0]
                    if layer not in by_name or by_name[layer].limit is None:
                        raise InputError(f"{path}:{number}: no current limit for {layer}")
                    if layer == "TopMetal1":
                        continue
                    near = shapes[net, layer].near(x0, y0) + shapes[net, layer].near(x1, y1)
                    found = [item for item in near if inside(item[0], x0, y0) and inside(item[0], x1, y1)]
                    if found:
                        box, kind = max(found, key=lambda item: segment_width(item[0], x0, y0, x1, y1))
                        width = segment_width(box, x0, y0, x1, y1)
                    elif layer == "Metal1":
                        # The analysis also models the cells' own supply pins, which lie off the rails. Such a
                        # piece is held to the layer's least width.
                        kind = "cell supply pin"
                        width = by_name[layer].width
                        pin_pieces += 1
                    else:
                        raise InputError(f"{path}:{number}: no {net} shape on {layer} holds the piece "
                                         f"({x0}, {y0}) to ({x1}, {y1})")
                    ratio = current_ma / (width * by_name[layer].limit)
                    place = f"{net} {kind} at ({x0:.2f}, {y0:.2f})"
                    worst.add(layer, ratio, current_ma, f"{width:.2f} um", place, args.target)
                    if kind == "rail" and ratio > rails[0]:
                        rails = (ratio, current_ma, width, place)
                else:
                    bottom, top = sorted((row[0], row[3]), key=lambda name: list(by_name).index(name))
                    # The analysis puts a via's nodes on its own node grid, up to a few microns off the array.
                    near = vias[net, bottom, top].near(x0, y0) + vias[net, bottom, top].near(x1, y1)
                    distance = {id(item): min(gap(item[0], x0, y0), gap(item[0], x1, y1)) for item in near}
                    if not near or min(distance.values()) > VIA_REACH:
                        raise InputError(f"{path}:{number}: no {net} via between {bottom} and {top} within "
                                         f"{VIA_REACH} um of ({x0}, {y0})")
                    min(near, key=lambda item: distance[id(item)])[3] += current_ma
            summary.append(f"{net} {resistors} resistors, {pin_pieces} of them in cell supply pins")

        # VIA ARRAYS
        # The analysis splits an array into several resistors, so the array's current is their sum.
        for bottom, top, (box, name, cuts, current_ma) in arrays(vias, net):
            if cuts == 0:
                raise InputError(f"via {name} of {net} has no cuts")
            cut = cut_between(layers, bottom, top)
            worst.add(cut.name, current_ma / (cuts * cut.limit), current_ma, f"{cuts} cuts",
                      f"{net} {name} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})", args.target)

        # Every milliampere of the net enters through the TopVia1 arrays, so their sum shows that no current
        # was lost in placing the resistors.
        fed = sum(item[3] for bottom, top, item in arrays(vias, net, "TopMetal1"))
        if abs(fed - power_mw / volts) > FED_TOLERANCE * power_mw / volts:
            raise InputError(f"{net}: the TopVia1 arrays carry {fed:.2f} mA, not the {power_mw / volts:.2f} mA "
                             f"of the workload power")
        summary.append(f"{net} {fed:.2f} mA through the TopVia1 arrays")

        # TOPMETAL1 STRAPS
        # The straps are the block pins, where the analysis feeds the net, so their own pieces carry next to
        # nothing. The chip may feed a strap at one end, so each strap is held to all the current of the vias
        # under it.
        for strap_net, box in straps:
            if strap_net != net:
                continue
            current_ma = sum(item[3] for bottom, top, item in arrays(vias, net, "TopMetal1")
                             if inside(box, (item[0][0] + item[0][2]) / 2, (item[0][1] + item[0][3]) / 2, 0))
            width = min(box[2] - box[0], box[3] - box[1])
            worst.add("TopMetal1", current_ma / (width * by_name["TopMetal1"].limit), current_ma, f"{width:.2f} um",
                      f"{net} strap at x {(box[0] + box[2]) / 2:.2f}, fed at one end", args.target)
    for net in ("VDD", "VSS"):
        notes.append(f"SRAM supply pins on {net}: {', '.join(sorted(sram_pins[net])) or 'none'}")
    notes.append(f"grid Metal1 rails alone: worst {100 * rails[0]:.1f}%, {rails[1]:.4f} mA in "
                 f"{rails[2]:.2f} um, {rails[3]}")
    notes.append("grid shapes: " + ", ".join(summary) + f", {counts['SBOX']} straps and rails, {counts['SVIA']} via "
                 f"arrays, {counts['MPIN']} SRAM supply pin shapes")


def read_power_corner(folder):
    path = need(folder / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
        power_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figure ({error})")
    corner = volts = None
    for net in ("VDD", "VSS"):
        log = need(folder / "ir" / f"{net}.log", f"static analysis log of {net}").read_text()
        if "SCRIPT FINISHED" not in log:
            raise InputError(f"{folder / 'ir' / (net + '.log')}: the analysis did not finish")
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
        if net == "VDD":
            if not match:
                raise InputError(f"{folder / 'ir' / 'VDD.log'}: no supply voltage")
            volts = float(match[1])
    script = need(folder / "power" / "power.tcl", "power script").read_text()
    match = re.search(r"sg13g2_stdcell_(\w+)\.lib", script)
    if not match:
        raise InputError(f"{folder / 'power' / 'power.tcl'}: no cell Liberty named")
    corner = match[1]
    return corner, volts, power_mw


# SIGNAL NETS
def read_spef_caps(path, wanted):
    farads = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
    names = {}
    caps = {}
    unit = None
    with open(need(path, "parasitics"), errors="replace") as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in farads:
                    raise InputError(f"{path}: cannot read {line.strip()}")
                unit = float(words[1]) * farads[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split(maxsplit=1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1].strip())
                elif line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                if name in wanted:
                    caps[name] = float(words[2])
    if unit is None:
        raise InputError(f"{path}: no *C_UNIT")
    return {name: value * unit for name, value in caps.items()}, unit


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    for number, line in enumerate(need(path, "activity file").read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read the activity line")
        try:
            rates[plain(match[1])] = float(match[2])
        except ValueError:
            raise InputError(f"{path}:{number}: the toggle rate is not a number")
    if not rates:
        raise InputError(f"{path}: no activity lines")
    return rates


class Net:
    def __init__(self, kind, tree, name):
        self.kind = kind
        self.tree = tree
        self.name = name
        self.pins = defaultdict(list)
        self.caps = {}
        self.masters = {}
        self.driver = None
        self.segments = []
        self.vias = []
        self.routed = True


def read_wires(path, what):
    nets = []
    for number, line in enumerate(need(path, what).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "NET":
                nets.append(Net(words[1], words[2], plain(words[3])))
                continue
            net = nets[-1]
            if words[0] == "PIN":
                pin = (plain(words[1]), words[2])
                net.pins[pin].append((words[6], tuple(map(float, words[7:11]))))
                net.masters[pin] = words[3]
                if words[5] == "none":
                    raise InputError(f"{path}:{number}: no Liberty capacitance for {words[3]}/{words[2]}")
                net.caps[pin] = float(words[5]) * 1e-12
                if words[4] == "out":
                    if net.driver not in (None, pin):
                        raise InputError(f"net {net.name} has two drivers")
                    net.driver = pin
                    net.caps[pin] = 0.0
            elif words[0] == "SEG":
                net.segments.append((words[1], float(words[2]), *map(float, words[3:7])))
            elif words[0] == "VIA":
                net.vias.append((words[1], words[2], words[3], int(words[4]), float(words[5]), float(words[6])))
            elif words[0] == "UNROUTED":
                net.routed = False
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot read the line")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def key(layer, x, y):
    return layer, round(x * 1000), round(y * 1000)


def net_edges(net, layers):
    # Pieces of one layer meet where a point of one lies on another, so every piece is split at the points
    # that lie along it.
    points = defaultdict(set)
    for layer, width, x0, y0, x1, y1 in net.segments:
        points[layer].add(key(layer, x0, y0))
        points[layer].add(key(layer, x1, y1))
    for name, bottom, top, cuts, x, y in net.vias:
        points[bottom].add(key(bottom, x, y))
        points[top].add(key(top, x, y))
    edges = []
    for layer, width, x0, y0, x1, y1 in net.segments:
        start, end = key(layer, x0, y0), key(layer, x1, y1)
        low_x, high_x = sorted((start[1], end[1]))
        low_y, high_y = sorted((start[2], end[2]))
        along = [point for point in points[layer] if low_x <= point[1] <= high_x and low_y <= point[2] <= high_y
                 and (low_x == high_x or low_y == high_y)]
        along.sort(key=lambda point: (point[1] - start[1]) ** 2 + (point[2] - start[2]) ** 2)
        if not along or along[0] != start:
            along.insert(0, start)
        if along[-1] != end:
            along.append(end)
        for first, second in zip(along, along[1:]):
            if first == second:
                continue
            length = (abs(second[1] - first[1]) + abs(second[2] - first[2])) / 1000
            edges.append(("wire", layer, width, length, first, second))
    for name, bottom, top, cuts, x, y in net.vias:
        edges.append(("via", cut_between(layers, bottom, top).name, cuts, 0.0, key(bottom, x, y), key(top, x, y)))
    return edges


def charge_pieces(net, layers, wire_cap, problems):
    # GRAPH
    edges = net_edges(net, layers)
    total_length = sum(edge[3] for edge in edges)
    adjacent = defaultdict(list)
    for index, edge in enumerate(edges):
        adjacent[edge[4]].append(index)
        adjacent[edge[5]].append(index)
    node_cap = defaultdict(float)
    attached = {}
    for pin_name, boxes in net.pins.items():
        nodes = set()
        for layer, box in boxes:
            margin = TOLERANCE + max((edge[2] / 2 for edge in edges if edge[0] == "wire" and edge[1] == layer),
                                     default=0.0)
            for node in adjacent:
                if node[0] == layer and inside(box, node[1] / 1000, node[2] / 1000, margin):
                    nodes.add(node)
        if not nodes:
            problems.append(f"{pin_name[0]}/{pin_name[1]} on {net.name} touches none of its wires")
            continue
        attached[pin_name] = sorted(nodes)
        node_cap[attached[pin_name][0]] += net.caps[pin_name]
    if net.driver not in attached:
        return None

    # Every node that the driver pin touches is the source, so the cell's own metal carries no current here.
    source = ("source", 0, 0)
    for node in attached[net.driver]:
        for index in adjacent[node]:
            edge = edges[index]
            edges[index] = edge[:4] + tuple(source if end == node else end for end in edge[4:6])
    adjacent = defaultdict(list)
    for index, edge in enumerate(edges):
        if edge[4] != edge[5]:
            adjacent[edge[4]].append(index)
            adjacent[edge[5]].append(index)

    order = [source]
    parent_edge = {source: None}
    for node in order:
        for index in adjacent[node]:
            edge = edges[index]
            other = edge[5] if edge[4] == node else edge[4]
            if other not in parent_edge:
                parent_edge[other] = index
                order.append(other)
    unreached = [pin for pin, nodes in attached.items()
                 if pin != net.driver and not any(node in parent_edge for node in nodes)]
    if unreached:
        problems.append(f"{unreached[0][0]}/{unreached[0][1]} on {net.name} is not reached from its driver")
        return None
    floating = sum(1 for node in adjacent if node not in parent_edge)

    subtree = defaultdict(float)
    for node in reversed(order):
        subtree[node] += node_cap[node]
        index = parent_edge[node]
        if index is not None:
            edge = edges[index]
            subtree[node] += wire_cap * edge[3] / total_length if total_length else 0.0
            other = edge[5] if edge[4] == node else edge[4]
            subtree[other] += subtree[node]
    tree_edges = {index for index in parent_edge.values() if index is not None}
    loops = sum(1 for index, edge in enumerate(edges) if index not in tree_edges and edge[4] != edge[5])

    # CAPACITANCE BEHIND EACH PIECE
    pieces = []
    for index, edge in enumerate(edges):
        if edge[4] == edge[5] or (edge[4] not in parent_edge and edge[5] not in parent_edge):
            continue
        if index in tree_edges:
            child = edge[4] if parent_edge.get(edge[4]) == index else edge[5]
            farads = subtree[child]
        else:
            farads = max(subtree[edge[4]], subtree[edge[5]])
        place_node = edge[4] if edge[4] != source else edge[5]
        size = f"{edge[2]:.2f} um" if edge[0] == "wire" else f"{edge[2]} cut{'s' if edge[2] > 1 else ''}"
        pieces.append((edge[1], edge[2], size, farads, f"({place_node[1] / 1000:.2f}, {place_node[2] / 1000:.2f})"))
    if floating:
        problems.append(f"{floating} wire points of {net.name} are not joined to its driver's wires")
    return pieces, subtree[source], loops


def tree_part(args, layers, worst, notes, problems):
    by_name = {layer.name: layer for layer in layers}
    nets = read_wires(args.wires, "tree wire list")
    caps, unit = read_spef_caps(args.spef, {net.name for net in nets})
    rates = read_activity(args.activity)
    notes.append(f"tree wire capacitance: {args.spef} (C_UNIT {unit * 1e12:g} pF), each piece its length's share of "
                 f"the net's total; pin capacitance: Liberty of {args.pin_corner}")
    open_all = Worst()
    per_tree = defaultdict(lambda: [0, 0.0])
    loops = 0
    clocks = sorted({net.tree for net in nets if net.kind == "clock"})
    for tree in clocks:
        if tree not in rates:
            raise InputError(f"no workload activity for the clock port {tree}")
        notes.append(f"{tree}: {rates[tree] / 2e6:.1f} MHz in the workload")
    if not clocks:
        raise InputError(f"{args.wires}: no clock tree")
    fastest = max(clocks, key=lambda tree: rates[tree])

    for net in nets:
        if not net.routed:
            problems.append(f"{net.name} has no routing")
            continue
        if net.driver is None:
            problems.append(f"{net.name} has no driver")
            continue
        if net.name not in caps:
            problems.append(f"{net.name} is not in the parasitics")
            continue

        # CHARGES PER SECOND
        inst, pin = net.driver
        rate_key = inst if pin == "port" else f"{inst}.{pin}"
        if rate_key not in rates:
            problems.append(f"no workload activity for {inst}/{pin}, the driver of {net.name}")
            continue
        workload = rates[rate_key] / 2
        if net.kind == "clock":
            full = rates[net.tree] / 2
            charges = workload
        else:
            full = charges = max(workload, args.control_rate)

        result = charge_pieces(net, layers, caps[net.name], problems)
        if result is None:
            continue
        pieces, total, net_loops = result
        loops += net_loops

        # CURRENT PER PIECE
        for layer_name, size_value, size, farads, point in pieces:
            place = f"{net.name} ({net.tree}) at {point}"
            for basis, target_worst in ((charges, worst), (full, open_all)):
                current_ma = farads * args.volts * basis * 1e3
                layer = by_name[layer_name]
                ratio = current_ma / (size_value * layer.limit)
                target_worst.add(layer.name, ratio, current_ma, size, place, args.target)
        per_tree[net.tree][0] += 1
        per_tree[net.tree][1] = max(per_tree[net.tree][1], total * args.volts * charges * 1e3)

    rows = ", ".join(f"{tree} {count} nets, largest {largest:.3f} mA" for tree, (count, largest) in per_tree.items())
    notes.append(f"tree nets: {rows}")
    notes.append(f"tree nets: {loops} pieces close a loop (such a piece takes the larger downstream capacitance of its "
                 f"two ends)")
    notes.append(f"tree nets: {args.volts:g} V times the downstream capacitance times the charges per second, which are "
                 f"half the workload's toggle rate of the net's driver, and for control trees at least "
                 f"{args.control_rate / 1e6:g} MHz")
    return open_all, (fastest, rates[fastest] / 2)


# SIGNAL NETS
LOAD = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$")


def read_port_loads(folder):
    script = need(folder / "power" / "power.tcl", "power script").read_text()
    units = script.find("-capacitance pF")
    if units < 0 or units > script.find("source ports.sdc"):
        raise InputError(f"{folder / 'power' / 'power.tcl'}: the port loads are not read in pF")
    loads = {}
    path = need(folder / "power" / "ports.sdc", "port constraints of the power run")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set_load"):
            continue
        match = LOAD.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read the load")
        loads[plain(match[2])] = float(match[1]) * 1e-12
    if not loads:
        raise InputError(f"{path}: no port loads")
    return loads


def signal_class(net):
    if any(master == "port" and inst.startswith("edge_code[") for (inst, pin), master in net.masters.items()):
        return "edge code"
    if net.driver and net.masters[net.driver].startswith("RM_IHPSG13_") and "DOUT" in net.driver[1]:
        return "SRAM read data"
    return "data"


def signal_part(args, layers, worst, every_cycle, fastest, notes, problems):
    by_name = {layer.name: layer for layer in layers}
    folder = Path(args.record)
    nets = read_wires(args.signals, "signal net list")
    caps, unit = read_spef_caps(args.spef, {net.name for net in nets})
    rates = read_activity(args.activity)
    loads = read_port_loads(folder)
    ranked = []
    empty = idle = loops = 0
    for net in nets:
        if not net.routed:
            if len(net.pins) > 1:
                problems.append(f"{net.name} has {len(net.pins)} pins and no routing")
            else:
                empty += 1
            continue
        if net.driver is None:
            problems.append(f"{net.name} has no driver")
            continue
        if net.name not in caps:
            problems.append(f"{net.name} is not in the parasitics")
            continue

        # An output port carries the chip's load, which the power run takes from its port constraints.
        for (inst, pin), master in net.masters.items():
            if master == "port" and (inst, pin) != net.driver:
                if inst not in loads:
                    problems.append(f"no load for the output port {inst}")
                net.caps[inst, pin] = loads.get(inst, 0.0)

        # CHARGES PER SECOND
        inst, pin = net.driver
        rate_key = inst if pin == "port" else f"{inst}.{pin}"
        if rate_key not in rates:
            problems.append(f"no workload activity for {inst}/{pin}, the driver of {net.name}")
            continue
        charges = rates[rate_key] / 2

        result = charge_pieces(net, layers, caps[net.name], problems)
        if result is None:
            continue
        pieces, total, net_loops = result
        loops += net_loops
        idle += charges == 0

        # CURRENT PER PIECE
        kind = signal_class(net)
        net_worst = (0.0, "", 0.0, "", "")
        for layer_name, size_value, size, farads, point in pieces:
            layer = by_name[layer_name]
            place = f"{net.name} ({kind}) at {point}"
            current_ma = farads * args.volts * charges * 1e3
            ratio = current_ma / (size_value * layer.limit)
            worst.add(layer.name, ratio, current_ma, size, place, args.target)
            if ratio >= net_worst[0]:
                net_worst = (ratio, layer.name, current_ma, size, point)
            bound_ma = farads * args.volts * fastest[1] * 1e3
            every_cycle.add(layer.name, bound_ma / (size_value * layer.limit), bound_ma, size, place, args.target)
        driver = f"{inst}" if pin == "port" else f"{inst}/{pin} {net.masters[net.driver]}"
        ranked.append((*net_worst, net.name, driver, kind, charges, caps[net.name], total - caps[net.name]))

    ranked.sort(key=lambda row: row[0], reverse=True)
    notes.append(f"signal nets: {len(ranked)} measured, {idle} of them held still by the workload, and {empty} without "
                 f"wires and with at most one pin left out")
    notes.append(f"signal nets: {loops} pieces close a loop")
    notes.append(f"signal nets: {args.volts:g} V times the downstream capacitance times the charges per second, which "
                 f"are half the workload's toggle rate of the net's driver pin in the power run; wire capacitance "
                 f"from {args.spef}, pin capacitance from the Liberty of {args.pin_corner}, output ports with the power "
                 f"run's port loads")
    return ranked


def ranked_line(rank, row):
    ratio, layer, current_ma, size, point, name, driver, kind, charges, wire, pins = row
    return (f"{rank:>5} {100 * ratio:6.1f}% {layer:<9} {current_ma:>10.4f} {size:>8} {charges / 1e6:>7.2f} "
            f"{wire * 1e12:>8.4f} {pins * 1e12:>8.4f}  {name} ({kind}) at {point}, from {driver}")


# REPORT
def table(title, layers, worst, out):
    print(title, file=out)
    print(f"  {'layer':<10} {'limit':>12} {'items':>8} {'worst':>8} {'current mA':>11} {'size':>10}  place", file=out)
    for layer in layers:
        unit = "mA/um" if layer.kind == "ROUTING" else "mA/cut"
        if layer.name not in worst.items:
            print(f"  {layer.name:<10} {layer.limit:>6g} {unit:<6} {0:>7}  none on this layer", file=out)
            continue
        ratio, current_ma, size, place = worst.items[layer.name]
        print(f"  {layer.name:<10} {layer.limit:>6g} {unit:<6} {worst.counts[layer.name]:>7} {100 * ratio:>7.1f}% "
              f"{current_ma:>11.4f} {size:>10}  {place}", file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description="Average current density of the supply grid, the clock and control "
                                                 "tree nets and the signal nets against the technology LEF's limits.")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--record", required=True, help="sign-off run folder with power/, ir/ and activity/")
    parser.add_argument("--supply", required=True, help="supply shapes written by flow/scripts/em_wires.tcl")
    parser.add_argument("--wires", required=True, help="tree nets written by flow/scripts/em_wires.tcl")
    parser.add_argument("--activity", help="toggle rates of the power run, by default activity/activity.tcl of the "
                                           "record")
    parser.add_argument("--signals", required=True, help="signal nets written by flow/scripts/em_wires.tcl")
    parser.add_argument("--spef", required=True, help="parasitics that give each net's wire capacitance")
    parser.add_argument("--pin-corner", required=True, help="corner of the Liberty that gave the pin capacitances")
    parser.add_argument("--volts", type=float, required=True, help="supply for the nets' charge")
    parser.add_argument("--control-rate", type=float, required=True,
                        help="charges per second taken for every control tree net at the least")
    parser.add_argument("--target", type=float, default=0.8, help="largest share of the limit allowed")
    args = parser.parse_args()
    args.activity = args.activity or Path(args.record) / "activity" / "activity.tcl"
    out = sys.stdout
    problems = []
    notes = []
    try:
        layers = read_lef(args.lef)
        used = [layer for layer in layers if layer.name not in ("Cont", "TopVia2", "TopMetal2")]
        missing = [layer.name for layer in used if layer.limit is None]
        if missing:
            raise InputError(f"{args.lef}: no DCCURRENTDENSITY for {', '.join(missing)}")
        grid = Worst()
        grid_part(args, layers, grid, notes)
        trees = Worst()
        open_all, fastest = tree_part(args, layers, trees, notes, problems)
        signals = Worst()
        every_cycle = Worst()
        ranked = signal_part(args, layers, signals, every_cycle, fastest, notes, problems)
    except InputError as error:
        print(f"FAIL {NAME}: {error}", file=out)
        sys.exit(1)

    print(f"command: {' '.join(['scripts/em_report.py'] + sys.argv[1:])}", file=out)
    print(f"limits: DCCURRENTDENSITY AVERAGE of {args.lef}; target {100 * args.target:g}% of each; TopVia2 and "
          f"TopMetal2 belong to the chip", file=out)
    print("limits: the technology LEF gives average limits only, so no RMS or peak current is judged", file=out)
    for note in notes:
        print(note, file=out)
    print(file=out)
    table("Supply grid, VDD and VSS", used, grid, out)
    table("Clock and control tree nets", used, trees, out)
    if open_all.items:
        layer, (ratio, current_ma, size, place) = max(open_all.items.items(), key=lambda item: item[1][0])
        print(f"With every clock gate open the worst tree item would be {100 * ratio:.1f}% on {layer}, "
              f"{current_ma:.4f} mA through {size}, {place}.", file=out)
        print(file=out)
    table("Signal nets", used, signals, out)

    print("Ten worst signal nets, each at its worst piece", file=out)
    print(f"  {'rank':>5} {'worst':>7} {'layer':<9} {'current mA':>10} {'size':>8} {'MHz':>7} {'wire pF':>8} "
          f"{'pins pF':>8}  net, place and driver", file=out)
    for rank, row in enumerate(ranked[:10], 1):
        print("  " + ranked_line(rank, row), file=out)
    print(file=out)
    for kind in ("edge code", "SRAM read data"):
        found = [(rank, row) for rank, row in enumerate(ranked, 1) if row[7] == kind]
        if not found:
            problems.append(f"no {kind} net measured")
            continue
        print(f"Worst {kind} net of {len(found)}", file=out)
        print("  " + ranked_line(*found[0]), file=out)
    print(file=out)
    if every_cycle.items:
        layer, (ratio, current_ma, size, place) = max(every_cycle.items.items(), key=lambda item: item[1][0])
        print(f"With every signal net charged at every {fastest[0]} cycle ({fastest[1] / 1e6:.1f} MHz) the worst "
              f"signal item would be {100 * ratio:.1f}% on {layer}, {current_ma:.4f} mA through {size}, {place}.",
              file=out)
        print(file=out)

    over = sorted(grid.over + trees.over + signals.over, reverse=True)
    if over:
        print(f"Over {100 * args.target:g}% of the limit: {len(over)} items, worst first", file=out)
        for ratio, layer, current_ma, size, place in over[:20]:
            print(f"  {100 * ratio:6.1f}% {layer:<10} {current_ma:.4f} mA {size:>10}  {place}", file=out)
        print(file=out)
    for problem in problems[:20]:
        print(f"not measured: {problem}", file=out)

    failures = []
    if over:
        ratio, layer, current_ma, size, place = over[0]
        failures.append(f"{len(over)} items over {100 * args.target:g}% of the limit, worst {100 * ratio:.1f}% on "
                        f"{layer} at {place}")
    if problems:
        failures.append(f"{len(problems)} parts not measured, first: {problems[0]}")
    if not grid.items or not trees.items or not signals.items:
        failures.append("no grid, tree or signal items measured")
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"FAIL {NAME}: {failures[0]}{more}", file=out)
        sys.exit(1)
    print(f"PASS {NAME}", file=out)


if __name__ == "__main__":
    main()
