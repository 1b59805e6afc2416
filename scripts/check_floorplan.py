#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.001
SITE_UM = (0.48, 3.78)
OUTLINE_CORE_UM = (1962.72, 1228.50)
OUTLINE_DIE_UM = (2012.64, 1258.74)
FROZEN_DIE_AREA_UM2 = 2579040.0
OUTLINE_TOLERANCE_UM = 0.005
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal5", "TopMetal1"}
CHAINS = 8
REG_CHAIN = 7
# Narrower channels overflowed in global routing. Macros snap to whole sites, hence the tolerance.
CHANNEL_WIDTHS_UM = {"P0 and P1": 240.0, "C and R": 240.0, "T1 and T2": 160.0}
CHANNEL_TOLERANCE_UM = 0.5

# MACROS BY INSTANCE PATH
# Orientation as DEF writes it: N for R0, FS for MX.
MACROS = {
    "u_prefetch.u_sram_pins.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "N"),
    "u_prefetch.u_sram_instr.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "N"),
    "u_capture.u_sram.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "FS"),
    "u_replay.u_sram.u_macro": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    "u_formatter.u_sram_0.u_macro": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "N"),
    "u_formatter.u_sram_1.u_macro": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "FS"),
    "u_formatter.u_sram_2.u_macro": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "FS"),
    "u_formatter.u_sram_3.u_macro": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "N"),
}
PIN_SIDES = [("fill_*", "north"), ("vec_clk", "north"), ("vec_rst_n", "north"), ("edge_*", "south"),
             ("strobe_*", "south"), ("reg_*", "west"), ("scan_*", "east")]

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)\s+DIRECTION OUTPUT", macro.group(2)):
                outputs[macro.group(1)].add(pin.group(1))
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / unit for value in die.groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups()[1:])
        rows.append((x / unit, y / unit, (x + count * step) / unit))
    design["rows"] = rows

    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for item in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item.group(3))
        halo = "+ HALO" in item.group(3)
        location = (int(place.group(1)) / unit, int(place.group(2)) / unit, place.group(3)) if place else None
        design["components"][unescape(item.group(1))] = {"master": item.group(2), "place": location, "halo": halo}

    design["pins"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for item in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", section.group(1), re.S | re.M):
        layers = re.findall(r"\+ LAYER (\w+)", item.group(2))
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item.group(2))
        supply = re.search(r"\+ USE (POWER|GROUND)", item.group(2)) is not None
        location = (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None
        design["pins"][unescape(item.group(1))] = {"layers": layers, "place": location, "supply": supply}

    design["hard"] = []
    for box in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        design["hard"].append([int(value) / unit for value in box.groups()])

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply_wires"] = []
    if section:
        # Vias are written with a width of zero and are left out.
        for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", section.group(1)):
            if int(wire.group(2)) > 0:
                design["supply_wires"].append((wire.group(1), wire.group(3)))

    design["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for item in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.group(2))]
            design["nets"][unescape(item.group(1))] = pins
    return design


def macro_box(design, sizes, name):
    component = design["components"][name]
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_settings(settings):
    check(float(settings.get("CORE_UTILIZATION", 0)) == UTILIZATION_PCT, f"flow utilization setting is {UTILIZATION_PCT}%")
    check(float(settings.get("DIE_ASPECT", 0)) == ASPECT, f"flow die aspect setting is {ASPECT}:1")
    low, high = settings.get("SIGNAL_LAYERS", "-").split("-")
    check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal routing layers {low} to {high} lie in Metal1 to Metal5")
    check(int(settings.get("SCAN_CHAINS", 0)) == CHAINS, f"flow stitches {CHAINS} scan chains")


def check_outline(design, sizes):
    rows = design["rows"]
    check(bool(rows), "floorplan has placement rows")
    if not rows:
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for component in design["components"].values():
        master = re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", component["master"])
        if master not in sizes:
            check(False, f"master {master} has a LEF size")
            return
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"utilization at scan-flop size {utilization:.2f}% is {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT}%")
    die = design["die"]
    check(abs(width - OUTLINE_CORE_UM[0]) <= OUTLINE_TOLERANCE_UM and abs(height - OUTLINE_CORE_UM[1]) <= OUTLINE_TOLERANCE_UM,
          f"core {width:.2f} x {height:.2f} um is the frozen {OUTLINE_CORE_UM[0]:.2f} x {OUTLINE_CORE_UM[1]:.2f} um")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(die_width - OUTLINE_DIE_UM[0]) <= OUTLINE_TOLERANCE_UM and abs(die_height - OUTLINE_DIE_UM[1]) <= OUTLINE_TOLERANCE_UM,
          f"die {die_width:.2f} x {die_height:.2f} um is the frozen {OUTLINE_DIE_UM[0]:.2f} x {OUTLINE_DIE_UM[1]:.2f} um")
    check(abs(die_width / die_height / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"die aspect {die_width / die_height:.4f} is {ASPECT} within {100 * ASPECT_TOLERANCE:.1f}%")
    check(die_width * die_height <= FROZEN_DIE_AREA_UM2 + 1.0,
          f"die area {die_width * die_height:.0f} um2 is at most {FROZEN_DIE_AREA_UM2:.0f} um2")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    whole = all(abs(margin / SITE_UM[index % 2] - round(margin / SITE_UM[index % 2])) < 1e-3 and margin > 0
                for index, margin in enumerate(margins))
    check(whole, "die margins " + " ".join(f"{margin:.2f}" for margin in margins) + " um are whole sites and rows")


def check_macros(design, sizes):
    found = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    check(sorted(found) == sorted(MACROS), f"the eight SRAMs sit at their instance paths ({len(found)} found)")
    if sorted(found) != sorted(MACROS) or any(c["place"] is None for c in found.values()):
        return {}
    boxes = {}
    for name, (master, orientation) in MACROS.items():
        component = found[name]
        check(component["master"] == master, f"{name} is a {master}")
        check(component["place"][2] == orientation, f"{name} orientation {component['place'][2]} is {orientation}")
        check(component["halo"], f"{name} has a halo")
        boxes[name.split(".")[1]] = macro_box(design, sizes, name)
    pins, instr = boxes["u_sram_pins"], boxes["u_sram_instr"]
    capture = macro_box(design, sizes, "u_capture.u_sram.u_macro")
    replay = macro_box(design, sizes, "u_replay.u_sram.u_macro")
    check(pins[2] < instr[0], "P0 lies west of P1")
    check(capture[3] < pins[1] and replay[3] < instr[1], "capture and replay lie below the decision channel")
    outer = [boxes["u_sram_0"], boxes["u_sram_3"]]
    inner = [boxes["u_sram_1"], boxes["u_sram_2"]]
    check(max(b[3] for b in inner) < min(capture[1], replay[1]), "T1 and T2 lie below capture and replay")
    check(max(b[3] for b in outer) <= min(b[1] for b in inner), "T0 and T3 lie south of T1 and T2")
    check(outer[0][2] < outer[1][0] and inner[0][2] < inner[1][0], "T0 and T1 lie west of T3 and T2")
    gaps = {"P0 and P1": (pins[2], instr[0], pins[1], pins[3]),
            "C and R": (capture[2], replay[0], max(capture[1], replay[1]), min(capture[3], replay[3])),
            "T1 and T2": (inner[0][2], inner[1][0], inner[0][1], inner[0][3])}
    for label, (left, right, bottom, top) in gaps.items():
        width = CHANNEL_WIDTHS_UM[label]
        check(right - left >= width - CHANNEL_TOLERANCE_UM, f"the channel between {label} is {right - left:.2f} um wide, at least {width}")
        covered = any(b[0] <= left + 0.5 and b[2] >= right - 0.5 and b[1] <= bottom + 0.5 and b[3] >= top - 0.5
                      for b in design["hard"])
        check(covered, f"a hard blockage keeps the channel between {label} free of cells")
    return boxes


def side_of(design, location):
    x, y = location
    die = design["die"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, boxes):
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    bad_layers = sorted(name for name, pin in signal.items() if not set(pin["layers"]) <= set(SIGNAL_LAYERS))
    check(not bad_layers, f"signal pins on Metal1 to Metal5 ({len(bad_layers)} elsewhere)")
    unplaced = sorted(name for name, pin in signal.items() if pin["place"] is None)
    check(not unplaced, f"every signal pin is placed ({len(unplaced)} not)")
    if unplaced:
        return
    for pattern, side in PIN_SIDES:
        names = [name for name in signal if fnmatch.fnmatchcase(name, pattern)]
        wrong = [name for name in names if side_of(design, signal[name]["place"]) != side]
        check(names and not wrong, f"{pattern} pins on the {side} edge ({len(wrong)} of {len(names)} elsewhere)")
    if boxes:
        north = [signal[name]["place"][0] for name in signal if side_of(design, signal[name]["place"]) == "north"]
        gap = (boxes["u_sram_pins"][2], boxes["u_sram_instr"][0])
        check(all(gap[0] <= x <= gap[1] for x in north), "north pins lie over the gap between P0 and P1")
    spans = []
    for channel in range(8):
        names = [f"edge_code[{bit}]" for bit in range(32 * channel, 32 * channel + 32)]
        names += [f"strobe_data[{2 * channel}]", f"strobe_data[{2 * channel + 1}]"]
        xs = [signal[name]["place"][0] for name in names if name in signal]
        spans.append((min(xs), max(xs)) if len(xs) == 34 else None)
    check(None not in spans and all(spans[c][1] < spans[c + 1][0] for c in range(7)), "south pins run in channel order west to east")
    if None not in spans:
        valid = [signal[name]["place"][0] for name in ("edge_valid", "strobe_valid")]
        check(all(spans[3][1] < x < spans[4][0] for x in valid), "edge_valid and strobe_valid sit between channels 3 and 4")


def check_supply(design):
    layers = {layer for layer, shape in design["supply_wires"] if shape != "FOLLOWPIN"}
    rails = {layer for layer, shape in design["supply_wires"] if shape == "FOLLOWPIN"}
    check(bool(layers) and layers <= SUPPLY_LAYERS, f"supply straps on {sorted(layers)} only")
    check(rails <= {"Metal1"}, f"cell rails on {sorted(rails)}")
    supply_pins = [pin for pin in design["pins"].values() if pin["supply"]]
    check(bool(supply_pins) and all(set(pin["layers"]) == {"TopMetal1"} for pin in supply_pins), "supply pins on TopMetal1")


def check_chains(design, outputs, sync_pattern):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if pin in outputs.get(components[inst]["master"], ()):
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            net = pin_net.get((cell, "CLK" if "slgcp" in components[cell]["master"] else "A"))
        return None

    flops = [name for name, c in components.items() if c["master"].startswith("sg13g2_sdfrbp")]
    check(bool(flops) and not any(c["master"].startswith("sg13g2_dfrbp") for c in components.values()),
          f"every flop is a scan flop ({len(flops)})")
    # Repairs put buffers and inverter pairs into the chain nets, so a chain link is followed through them.
    def buffered(net):
        found = [net]
        for inst, pin in nets.get(net, []):
            master = components[inst]["master"] if inst != "PIN" else ""
            if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                found += buffered(pin_net.get((inst, "X" if "buf" in master else "Y")))
        return found

    chained = set()
    for index in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        ends = False
        while net is not None:
            group = buffered(net)
            if any(("PIN", f"scan_out[{index}]") in nets.get(member, []) for member in group):
                ends = True
            loads = [inst for member in group for inst, pin in nets.get(member, []) if pin == "SCD"]
            if len(loads) != 1 or loads[0] in chained:
                break
            chain.append(loads[0])
            chained.add(loads[0])
            net = pin_net.get((loads[0], "Q"))
        clocks = {clock_of(flop) for flop in chain}
        expected = "reg_clk" if index == REG_CHAIN else "vec_clk"
        check(bool(chain) and ends, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(chain)} flops")
        check(clocks == {expected}, f"chain {index} runs on {expected} alone ({sorted(map(str, clocks))})")
        check(bool(chain) and not fnmatch.fnmatchcase(chain[-1], sync_pattern), f"chain {index} does not end on a synchronizer's first stage")
    # Spare registers stand outside the chains, with the scan enable tied low so that they never shift.
    spares = {flop for flop in flops if flop.startswith("spare_")}
    loose = sorted(flop for flop in spares
                   if (driver(pin_net.get((flop, "SCE"))) or ("PIN", ""))[0] == "PIN"
                   or components[driver(pin_net.get((flop, "SCE")))[0]]["master"] != "sg13g2_tielo")
    check(chained == set(flops) - spares, f"every scan flop but the spares is on a chain ({len(set(flops) - spares - chained)} left over)")
    check(not loose and not (spares & chained),
          f"spare registers stay out of the chains with the scan enable tied low ({len(spares)}, {len(loose)} not tied"
          + (f", first {loose[0]}" if loose else "") + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement or later")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += [kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in {m for m, _ in MACROS.values()}]
    sizes, outputs = read_lef(lefs)

    check_settings(settings)
    check_outline(read_def(arguments.floorplan), sizes)
    placed = read_def(arguments.placed)
    boxes = check_macros(placed, sizes)
    check_pins(placed, boxes)
    check_supply(placed)
    check_chains(placed, outputs, settings.get("SYNC_FIRST_STAGE", "*.meta*"))

    print(f"{len(failures)} floorplan and scan checks failed" if failures else "all floorplan and scan checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
