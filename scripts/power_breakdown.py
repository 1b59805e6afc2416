#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_fill", "u_prefetch", "u_sequencer", "u_replay", "u_formatter", "u_compare", "u_capture",
         "u_reg_bridge", "u_regs"]
TOP_LEVEL = "top level"
FANOUT_LIMIT = 8
LONG_WIRE_UM = 400.0
CLOCK_SLEW_NS = 0.1
CONTROL_ROOTS = [("vec_clk reset", "u_vec_reset_sync.u_bypass", "X"),
                 ("reg_clk reset", "u_reg_bridge.u_reg_side_reset_sync.u_bypass", "X"),
                 ("scan_en", None, "scan_en"),
                 ("scan_mode", None, "scan_mode")]

# CELL ROLES BY NAME
ROLE_PATTERNS = [
    ("placement", r"^rebuffer\d+$"),
    ("repair", r"^(fanout|load_slew|max_cap|wire|split)\d+$"),
    ("hold_sram", r"^hold_sram\d+$"),
    ("hold", r"^hold\d+$"),
    ("port_buffer", r"^(input\d+|output\d+|scan_out_buffer_\d+)$"),
]
INSERTED_ROLES = {"placement", "repair", "hold_sram", "hold", "port_buffer"}
CLOCK_ROLE_PATTERNS = [
    ("root", r"^clock_root"),
    ("trunk", r"^clock_trunk"),
    ("tap", r"^clock_tap"),
    ("gate driver", r"^clock_gate_driver_"),
    ("gate buffer", r"^clock_gate_buffer_"),
    ("balancing delay", r"^clock_delay"),
    ("split", r"^clock_split"),
    ("SRAM branch", r"^clock_(branch|leaf)_"),
    ("tree builder", r"^clkbuf_"),
]
CLOCK_ROLE_ORDER = ["root", "trunk", "tap", "tree builder, distribution", "tree builder, ungated register leaf",
                    "tree builder, gated register leaf", "tree builder, SRAM leaf", "gate driver", "gate buffer",
                    "balancing delay", "split", "SRAM branch", "other clock cell"]
BUFFER_CELL = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")


class InputError(Exception):
    pass


def need(path, what):
    if not path.is_file():
        raise InputError(f"{what} not found: {path}")
    return path


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    text = need(path, "Liberty file").read_text(errors="replace")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}: cannot read the Liberty at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    try:
        while index < count:
            token = tokens[index]
            if token == "}":
                if len(stack) == 1:
                    raise InputError(f"{path}: the Liberty braces do not balance")
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            if tokens[index + 1] == ":":
                end = index + 2
                while end < count and tokens[end] not in (";", "}") and not (end + 1 < count and tokens[end + 1] == ":" and end > index + 2):
                    end += 1
                stack[-1].attrs[token] = " ".join(tokens[index + 2:end])
                index = end
                continue
            if tokens[index + 1] == "(":
                end = tokens.index(")", index + 2)
                args = [item for item in tokens[index + 2:end] if item != ","]
                if end + 1 < count and tokens[end + 1] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attrs.setdefault(token, args)
                    index = end + 1
                continue
            raise InputError(f"{path}: unexpected Liberty token {token!r}")
    except (IndexError, ValueError):
        raise InputError(f"{path}: the Liberty ends inside a statement")
    if len(stack) != 1 or not root.groups:
        raise InputError(f"{path}: the Liberty braces do not balance")
    return root.groups[0]


def liberty_units(library, path):
    load = library.attrs.get("capacitive_load_unit")
    voltage = library.attrs.get("voltage_unit", "1V")
    farads = {"ff": 1e-15, "pf": 1e-12}
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(mV|V)", voltage.replace(" ", ""))
    if not load or load[1].lower() not in farads or not match:
        raise InputError(f"{path}: capacitive_load_unit or voltage_unit missing or not understood")
    volts = float(match[1]) * (1e-3 if match[2] == "mV" else 1.0)
    return float(load[0]) * farads[load[1].lower()] * volts * volts


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.register = False
        self.clock_gate = False
        self.macro = False
        self.clock_energy = None
        self.clock_pin = None
        self.joules = None


def literals(condition):
    found = {}
    for term in re.findall(r"!?\w+", condition):
        found[term.lstrip("!")] = not term.startswith("!")
    return found


def interpolate(axis, values, point):
    if len(values) == 1:
        return values[0]
    if point <= axis[0]:
        low = 0
    elif point >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= point)
    fraction = (point - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def table_value(group, slew):
    values = [float(item) for part in group.attrs.get("values", []) for item in part.replace(",", " ").split()]
    if not values:
        raise InputError(f"power table {group.kind} has no values")
    axis = group.attrs.get("index_1")
    if axis is None:
        return values[0]
    axis = [float(item) for item in axis[0].replace(",", " ").split()]
    if len(axis) != len(values):
        raise InputError(f"power table {group.kind} is not one-dimensional")
    return interpolate(axis, values, slew)


def clock_pin_energy(cell, pin, slew, joules):
    # Only the states where D equals Q in normal mode, so that the output does not switch.
    energies = []
    for power in pin.all("internal_power"):
        state = literals(power.attrs.get("when", ""))
        if "D" not in state or "Q" not in state or state["D"] != state["Q"]:
            continue
        if not state.get("RESET_B", True) or state.get("SCE", False):
            continue
        tables = power.all("rise_power", "fall_power")
        if len(tables) != 2:
            continue
        energies.append(sum(table_value(table, slew) for table in tables) / 2 * joules)
    if not energies:
        raise InputError(f"Liberty cell {cell}: no CLK internal power for a clock edge without output change")
    return sum(energies) / len(energies)


def pin_directions_only(path):
    # The SRAM Liberty files do not balance their braces, which the timer tolerates. Their pin directions are
    # read by a plain scan instead, taking each bus or single pin header with the direction that follows it.
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    names = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if len(names) != 1:
        raise InputError(f"{path}: the Liberty braces do not balance, and it holds {len(names)} cells")
    cell = Cell(names[0])
    cell.macro = True
    headers = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", text))
    for index, header in enumerate(headers):
        if "[" in header[2]:
            continue
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text[header.end():end])
        if direction:
            cell.directions[header[2]] = direction[1]
    if not cell.directions:
        raise InputError(f"{path}: no pin directions found")
    return {cell.name: cell}


def read_cells(paths, slew):
    cells = {}
    for path in paths:
        try:
            library = read_liberty(path)
        except InputError as error:
            if "braces" not in str(error) and "ends inside" not in str(error):
                raise
            cells.update(pin_directions_only(path))
            continue
        joules = liberty_units(library, path) if "capacitive_load_unit" in library.attrs else None
        for group in library.all("cell"):
            cell = Cell(group.args[0])
            cell.macro = not cell.name.startswith("sg13g2_")
            cell.register = bool(group.all("ff"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attrs
            for pin in group.all("pin", "bus"):
                direction = pin.attrs.get("direction", "")
                for name in pin.args:
                    cell.directions[name.split("[")[0]] = direction
                for member in pin.all("pin"):
                    for name in member.args:
                        cell.directions[name.split("[")[0]] = member.attrs.get("direction", direction)
                if cell.register and pin.attrs.get("clock") == "true" and joules is not None:
                    cell.clock_energy = clock_pin_energy(cell.name, pin, slew, joules)
                    cell.clock_pin = pin
                    cell.joules = joules
            cells[cell.name] = cell
    return cells


# RUN FOLDER INPUTS
def read_report(path):
    try:
        figures = json.loads(need(path, "sign-off report").read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: cannot read the figures ({error})")
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: the power section lacks {', '.join(missing)}")
    return figures


def read_power(path):
    lines = need(path, "power table").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: the header is not the per-instance power header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields where 6 are expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power value is not a number")
        if fields[0] in power:
            raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
        power[fields[0]] = (fields[1], *values)
    if not power:
        raise InputError(f"{path}: no instance rows")
    return power


def read_liberty_list(path, folder):
    text = need(path, "power script").read_text()
    here = re.search(r'^set ::so::here "([^"]+)"', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libs:
        raise InputError(f"{path}: the Liberty list or the run folder of the power run is missing")
    recorded_root = str(Path(here[1]).parent)
    paths = []
    for name in re.findall(r'"([^"]+)"', libs[1]):
        if name.startswith(recorded_root + "/"):
            name = str(folder) + name[len(recorded_root):]
        paths.append(need(Path(name), "Liberty file of the power run"))
    return paths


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
            rates[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
        except ValueError:
            raise InputError(f"{path}:{number}: the toggle rate is not a number")
    if not rates:
        raise InputError(f"{path}: no activity lines")
    return rates


def read_clock_groups(path):
    text = need(path, "clock grouping log").read_text()
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: the clock grouping run did not finish")
    clocks = re.findall(r"^CLOCK (\S+) ", text, re.M)
    members = set(re.findall(r"^GROUP clock (\S+)$", text, re.M))
    if not clocks or not members:
        raise InputError(f"{path}: no CLOCK or GROUP clock lines")
    return clocks, members


# NETLIST
class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}


def plain(name):
    return name.strip().lstrip("\\").strip()


def connection_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"cannot read the concatenation {text[:60]!r}")
        return [plain(item) for item in text[1:-1].split(",")]
    return [plain(text)]


def read_netlist(path, cells):
    text = need(path, "layout netlist").read_text()
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    if not re.search(r"^\s*endmodule", text, re.M):
        raise InputError(f"{path}: no endmodule, the netlist is cut short")
    for statement in re.split(r";(?=\s)", text):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "wire"):
            continue
        if head in ("input", "output", "inout"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not match:
                raise InputError(f"{path}: cannot read the port declaration {statement[:60]!r}")
            name = plain(match[4])
            if match[2] is None:
                netlist.ports[name] = head
            else:
                high, low = int(match[2]), int(match[3])
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = head
            continue
        if head == "assign":
            raise InputError(f"{path}: assign statements are not handled ({statement[:60]!r})")
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot read the statement {statement[:60]!r}")
        master, name, body = match[1], plain(match[2]), match[3]
        if master not in cells:
            raise InputError(f"{path}: no Liberty for the cell {master} of {name}")
        netlist.cells[name] = master
        pins = {}
        for pin, inner in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            nets = connection_nets(inner)
            direction = cells[master].directions.get(pin)
            if direction is None:
                raise InputError(f"{path}: {master} has no pin {pin} in its Liberty")
            for position, net in enumerate(nets):
                pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if re.fullmatch(r"\d*'[bhd]\w+", net) or not net:
                    continue
                pins[pin_name] = net
                if direction == "output":
                    if net in netlist.driver:
                        raise InputError(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (name, pin_name)
                elif direction == "input":
                    netlist.loads[net].append((name, pin_name))
        netlist.pins[name] = pins
    if not netlist.cells:
        raise InputError(f"{path}: no instances")
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver.setdefault(port, (None, port))
    return netlist


def output_nets(netlist, cells, name):
    master = cells[netlist.cells[name]]
    return [net for pin, net in netlist.pins[name].items() if master.directions.get(pin.split("[")[0]) == "output"]


# PLACEMENT
def read_placement(def_path, survey_path):
    sizes = {}
    for line in need(survey_path, "placement survey").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "master":
            if len(fields) < 5:
                raise InputError(f"{survey_path}: cannot read the master line {line[:60]!r}")
            sizes[fields[1]] = (int(fields[3]), int(fields[4]))
    if not sizes:
        raise InputError(f"{survey_path}: no master sizes")
    text = need(def_path, "layout DEF").read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not components or not pins:
        raise InputError(f"{def_path}: UNITS, COMPONENTS or PINS section missing")
    scale = float(units[1])
    centers = {}
    for statement in components[2].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement, re.S)
        if not match:
            if statement.strip():
                raise InputError(f"{def_path}: cannot read the component {statement.strip()[:60]!r}")
            continue
        width, height = sizes.get(match[2], (0, 0))
        if match[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centers[plain(match[1].replace("\\", ""))] = ((int(match[3]) + width / 2) / scale, (int(match[4]) + height / 2) / scale)
    if len(centers) != int(components[1]):
        raise InputError(f"{def_path}: {len(centers)} placed components where {components[1]} are declared")
    ports = {}
    for statement in pins[2].split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place:
            ports[name[1].replace("\\", "")] = (int(place[1]) / scale, int(place[2]) / scale)
    return centers, ports


def read_stage_components(path):
    found = set()
    declared = None
    with need(path, "stage DEF").open(errors="replace") as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match[1])
                continue
            if line.startswith("END COMPONENTS"):
                if len(found) != declared:
                    raise InputError(f"{path}: {len(found)} components where {declared} are declared")
                return found
            match = re.match(r"^\s*-\s+(\S+)\s", line)
            if match:
                found.add(match[1].replace("\\", ""))
    raise InputError(f"{path}: the COMPONENTS section is missing or cut short")


# FORMATTING
def render(headers, rows, title=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(headers[index])), *(len(row[index]) for row in rows)) if rows else len(str(headers[index]))
              for index in range(len(headers))]
    lines = []
    if title:
        lines.append(title)
    lines.append("  ".join(str(header).ljust(width) if index == 0 else str(header).rjust(width)
                           for index, (header, width) in enumerate(zip(headers, widths))).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def sizes_text(masters):
    counts = Counter(master.replace("sg13g2_", "") for master in masters)
    return ", ".join(f"{count} {name}" for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


# ANALYSIS
class Design:
    def __init__(self, args):
        folder = Path(args.record)
        if not folder.is_dir():
            raise InputError(f"run folder not found: {folder}")
        self.folder = folder
        self.figures = read_report(folder / "report.json")
        self.power = read_power(folder / "power" / "instances.tsv")
        self.cells = read_cells(read_liberty_list(folder / "power" / "power.tcl", folder), args.clock_slew)
        self.rates = read_activity(folder / "activity" / "activity.tcl")
        self.clocks, self.clock_group = read_clock_groups(folder / "power" / "clocks.log")
        self.netlist = read_netlist(folder / "layout" / "final.v", self.cells)
        self.centers, self.port_centers = read_placement(folder / "layout" / "final.def",
                                                         folder / "placement" / "survey.tsv")
        self.check_coverage()

    def check_coverage(self):
        missing = [name for name in self.centers if name not in self.power]
        if missing:
            raise InputError(f"{self.folder / 'power' / 'instances.tsv'}: {len(missing)} placed instances have no "
                             f"power row (first {missing[0]}), so the table is incomplete")
        extra = [name for name in self.power if name not in self.centers]
        if extra:
            raise InputError(f"{self.folder / 'power' / 'instances.tsv'}: {extra[0]} is not in the layout")
        unplaced = [name for name in self.netlist.cells if name not in self.centers]
        if unplaced:
            raise InputError(f"the netlist instance {unplaced[0]} is not in the layout DEF")

    def total(self, name):
        return self.power[name][4]

    def rate(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.rates:
            raise InputError(f"no activity for the pin {name}/{pin}")
        return self.rates[key]


def base_role(name, master, cell):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "filler"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if cell.macro:
        return "macro"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if cell.register:
        return "register"
    if cell.clock_gate:
        return "clock gate"
    for role, pattern in ROLE_PATTERNS:
        if re.match(pattern, name):
            return role
    return "synthesis"


def clock_walk(design):
    netlist, cells = design.netlist, design.cells
    members = set()
    sinks = defaultdict(list)
    pending = []
    for source in design.clocks:
        if source not in netlist.ports:
            raise InputError(f"the clock source {source} is not a port of the netlist")
        pending.append(source)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            cell = cells[netlist.cells[name]]
            if cell.register or cell.macro:
                sinks[net].append((name, pin))
                continue
            if cell.clock_gate and pin != "CLK":
                continue
            if name in members:
                continue
            members.add(name)
            pending.extend(output_nets(netlist, cells, name))
    return members


def analyse(design):
    netlist, cells = design.netlist, design.cells
    roles = {}
    for name, row in design.power.items():
        master = row[0]
        if master not in cells:
            raise InputError(f"no Liberty for the cell {master} of {name}")
        roles[name] = base_role(name, master, cells[master])

    walked = clock_walk(design)
    if walked != design.clock_group:
        only_walk = sorted(walked - design.clock_group)
        only_report = sorted(design.clock_group - walked)
        raise InputError(f"the clock walk and the report's clock group differ ({len(only_walk)} only walked, e.g. "
                         f"{only_walk[:1]}; {len(only_report)} only grouped, e.g. {only_report[:1]})")

    gated_nets = set()
    pending = []
    for name in walked:
        if cells[netlist.cells[name]].clock_gate:
            pending.extend(output_nets(netlist, cells, name))
    while pending:
        net = pending.pop()
        if net in gated_nets:
            continue
        gated_nets.add(net)
        for load, _ in netlist.loads.get(net, []):
            if load in walked:
                pending.extend(output_nets(netlist, cells, load))

    for name in walked:
        if roles[name] == "clock gate":
            continue
        role = "other clock cell"
        for candidate, pattern in CLOCK_ROLE_PATTERNS:
            if re.match(pattern, name):
                role = candidate
                break
        if role == "tree builder":
            net = output_nets(netlist, cells, name)[0]
            loads = [cells[netlist.cells[load]] for load, pin in netlist.loads.get(net, [])]
            if any(load.register for load in loads):
                role += ", gated register leaf" if net in gated_nets else ", ungated register leaf"
            elif loads and all(load.macro for load in loads):
                role += ", SRAM leaf"
            else:
                role += ", distribution"
        roles[name] = role

    clock_pin = {}
    for name, role in roles.items():
        if role != "register":
            continue
        master = cells[netlist.cells[name]]
        if "CLK" not in netlist.pins[name] or master.clock_energy is None:
            raise InputError(f"register {name} has no CLK pin with Liberty clock power")
        clock_pin[name] = master.clock_energy * design.rate(name, "CLK")
    return roles, clock_pin


def unit_of_name(name):
    head = name.split(".")[0]
    if "." in name and head.startswith("u_"):
        return head
    match = re.match(r"^clock_gate_(?:driver|buffer|copy)_(?:clock_gate_copy_)?(.*)$", name)
    if match:
        for unit in sorted(UNITS + ["u_vec_reset_sync"], key=len, reverse=True):
            if match[1].startswith(unit + "_"):
                return unit
    return None


def assign_units(design):
    netlist, cells = design.netlist, design.cells
    unit = {}
    for name in netlist.cells:
        unit[name] = unit_of_name(name)
    for name in design.power:
        if name not in netlist.cells:
            unit[name] = unit_of_name(name) or TOP_LEVEL
    unresolved = {name for name in netlist.cells if unit[name] is None}
    load_cells = {}
    for name in unresolved:
        targets = []
        for net in output_nets(netlist, cells, name):
            targets.extend(load for load, _ in netlist.loads.get(net, []))
            if net in netlist.ports and netlist.ports[net] == "output":
                targets.append(None)
        load_cells[name] = targets
    strict = True
    while unresolved:
        settled = {}
        for name in unresolved:
            targets = load_cells[name]
            known = [unit[target] if target is not None else TOP_LEVEL for target in targets
                     if target is None or unit[target] is not None]
            if strict and len(known) < len(targets):
                continue
            if known:
                settled[name] = Counter(known).most_common(1)[0][0]
            elif not strict or not targets:
                settled[name] = TOP_LEVEL
        if settled:
            unit.update(settled)
            unresolved -= settled.keys()
            strict = True
        elif strict:
            strict = False
        else:
            for name in unresolved:
                unit[name] = TOP_LEVEL
            break
    return unit


def report_groups(design, roles, clock_pin, out):
    power = design.power
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(group, name, share=1.0):
        row = power[name]
        entry = groups[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += row[index + 1] * share

    for name, role in roles.items():
        if role == "register":
            share = min(clock_pin[name] / power[name][4], 1.0) if power[name][4] > 0 else 0.0
            add("register clock pins (estimate)", name, share)
            add("registers, rest", name, 1.0 - share)
            continue
        label = {"clock gate": "clock gates", "macro": "SRAM macros", "tie": "tie cells",
                 "synthesis": "synthesis logic", "placement": "placement buffers (rebuffer)",
                 "repair": "repair buffers", "hold": "hold cells", "hold_sram": "hold cells, SRAM inputs",
                 "port_buffer": "port buffers", "filler": "fillers and antenna diodes",
                 "antenna": "fillers and antenna diodes"}.get(role, "clock tree: " + role)
        add(label, name)

    order = ["clock tree: " + role for role in CLOCK_ROLE_ORDER] + [
        "clock gates", "register clock pins (estimate)", "registers, rest", "synthesis logic",
        "placement buffers (rebuffer)", "repair buffers", "hold cells", "hold cells, SRAM inputs", "port buffers",
        "tie cells", "fillers and antenna diodes", "SRAM macros"]
    unknown = [group for group in groups if group not in order]
    if unknown:
        raise InputError(f"unexpected power group {unknown[0]}")
    total = sum(row[4] for row in power.values())
    rows = []
    subtotals = {"clock network": 0.0, "registers": 0.0, "combinational": 0.0, "SRAM macros": 0.0}
    for group in order:
        if group not in groups:
            continue
        count, internal, switching, leakage, watts = groups[group]
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(watts), percent(watts, total)])
        if group.startswith("clock") or group.startswith("register clock"):
            subtotals["clock network"] += watts
        elif group.startswith("registers"):
            subtotals["registers"] += watts
        elif group == "SRAM macros":
            subtotals["SRAM macros"] += watts
        else:
            subtotals["combinational"] += watts
    rows.append(["sum of the groups", sum(groups[group][0] for group in groups if not group.startswith("registers,")),
                 mw(sum(row[1] for row in groups.values())), mw(sum(row[2] for row in groups.values())),
                 mw(sum(row[3] for row in groups.values())), mw(sum(row[4] for row in groups.values())), "100.0"])
    print(render(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows), file=out)
    print(file=out)
    print(render(["broad group", "mW", "%"],
                 [[name, mw(watts), percent(watts, total)] for name, watts in subtotals.items()]), file=out)
    print(file=out)

    # The spare cells are counted in the groups above by their kind, and given here on their own as well.
    spares = [[], []]
    for name, role in roles.items():
        if name.startswith("spare_"):
            spares[0 if role == "register" else 1].append(power[name][4])
    print(render(["spare cells, within the groups above", "cells", "total mW"],
                 [["spare registers, clock pins included", len(spares[0]), mw(sum(spares[0]))],
                  ["spare gates", len(spares[1]), mw(sum(spares[1]))]]), file=out)
    print(file=out)

    figures = design.figures
    clock_tree = sum(groups[group][4] for group in groups if group.startswith("clock"))
    registers = sum(groups[group][4] for group in groups if group.startswith("register"))
    macros = groups["SRAM macros"][4]
    checks = [
        ("total", sum(row[4] for row in groups.values()), figures["power_mw"] / 1e3),
        ("clock (tree cells and gates)", clock_tree, figures["clock_power_mw"] / 1e3),
        ("sequential (registers with clock pins)", registers, figures["sequential_power_mw"] / 1e3),
        ("combinational (all else but SRAMs)", total - clock_tree - registers - macros,
         figures["combinational_power_mw"] / 1e3),
        ("macro", macros, figures["macro_power_mw"] / 1e3),
    ]
    rows = []
    failed = []
    for label, found, reported in checks:
        good = abs(found - reported) <= max(1e-9, 1e-6 * abs(reported))
        rows.append([label, mw(found), mw(reported), "agrees" if good else "DIFFERS"])
        if not good:
            failed.append(label)
    print(render(["against report.json", "this script mW", "report mW", ""], rows), file=out)
    if failed:
        raise InputError(f"the groups do not add up to the report's figures: {', '.join(failed)}")
    print(file=out)
    macros = sorted(name for name, role in roles.items() if role == "macro")
    print(render(["SRAM macro", "cell", "internal mW", "switching mW", "total mW"],
                 [[name, power[name][0], mw(power[name][1]), mw(power[name][2]), mw(power[name][4])] for name in macros]),
          file=out)


def report_clock_estimate(design, roles, clock_pin, slew, out):
    cells = design.cells
    registers = [name for name, role in roles.items() if role == "register"]
    over = sum(1 for name in registers if clock_pin[name] > design.power[name][4])
    masters = sorted({design.netlist.cells[name] for name in registers})
    lines = [f"The register clock pins are estimated per register as E(CLK) x CLK toggle rate, where E(CLK) is the",
             f"mean of the rise and fall CLK internal power of the Liberty states with D equal to Q, RESET_B high and",
             f"SCE low (a clock edge that does not change the output), at a clock slew of {slew:.3f} ns:"]
    for master in masters:
        cell = cells[master]
        low, high = (clock_pin_energy(master, cell.clock_pin, point, cell.joules) for point in (0.02, 0.33))
        lines.append(f"  {master}: {cell.clock_energy * 1e15:.2f} fJ per clock toggle "
                     f"({low * 1e15:.2f} at 0.02 ns, {high * 1e15:.2f} at 0.33 ns)")
    lines.append(f"The estimate is taken out of each register's total, and it exceeds the total for {over} of "
                 f"{len(registers)} registers (those are counted as all clock pin).")
    print("\n".join(lines), file=out)


def unit_table(design, roles, unit, clock_pin, out):
    columns = ["clock tree", "clock gates", "reg clock pins", "registers rest", "logic", "buffers", "ties",
               "SRAMs", "other"]
    table = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    resolved = Counter()
    for name, role in roles.items():
        if role in ("filler", "antenna"):
            table["fillers, antenna diodes"]["other"] += design.total(name)
            counts["fillers, antenna diodes"] += 1
            continue
        elif role == "register":
            table[unit[name]]["reg clock pins"] += min(clock_pin[name], design.total(name))
            table[unit[name]]["registers rest"] += max(design.total(name) - clock_pin[name], 0.0)
            counts[unit[name]] += 1
            continue
        elif role == "clock gate":
            column = "clock gates"
        elif role == "macro":
            column = "SRAMs"
        elif role == "tie":
            column = "ties"
        elif role == "synthesis":
            column = "logic"
        elif role in INSERTED_ROLES:
            column = "buffers"
        else:
            column = "clock tree"
        table[unit[name]][column] += design.total(name)
        counts[unit[name]] += 1
        if name in design.netlist.cells and unit_of_name(name) is None:
            resolved[role] += 1
    order = UNITS + ["u_vec_reset_sync", TOP_LEVEL, "fillers, antenna diodes"]
    rows = []
    for name in order + sorted(set(table) - set(order)):
        if name not in table:
            continue
        values = table[name]
        rows.append([name, counts[name]] + [mw(values[column]) for column in columns] + [mw(sum(values.values()))])
    rows.append(["sum", sum(counts.values())] + [mw(sum(table[name][column] for name in table)) for column in columns]
                + [mw(sum(sum(values.values()) for values in table.values()))])
    print(render(["unit", "cells"] + [column + " mW" for column in columns] + ["total mW"], rows), file=out)
    print(file=out)
    print("Cells whose name has no unit prefix go to the unit that most of their loads belong to, walking back from", file=out)
    print("the named cells, so a buffer tree goes with the registers it feeds. Clock gate copies, their drivers and", file=out)
    print("buffers go by the unit in the name of the original gate. Cells that only feed output ports are top level.",
          file=out)
    print("Resolved by loads: " +
          ", ".join(f"{count} {role}" for role, count in resolved.most_common()) + ".", file=out)


def clock_buffer_table(design, roles, out):
    by_role = defaultdict(list)
    for name, role in roles.items():
        if role in CLOCK_ROLE_ORDER:
            by_role[role].append(name)
    rows = []
    for role in CLOCK_ROLE_ORDER:
        names = by_role.get(role, [])
        rows.append([role, len(names), sizes_text(design.netlist.cells[name] for name in names) or "-",
                     mw(sum(design.total(name) for name in names))])
    every = [name for names in by_role.values() for name in names]
    rows.append(["all clock buffers", len(every), sizes_text(design.netlist.cells[name] for name in every),
                 mw(sum(design.total(name) for name in every))])
    print(render(["role", "cells", "sizes", "mW"], rows), file=out)
    print(file=out)
    size_rows = []
    for master, count in sorted(Counter(design.netlist.cells[name] for name in every).items()):
        watts = sum(design.total(name) for name in every if design.netlist.cells[name] == master)
        size_rows.append([master, count, mw(watts), f"{watts / count * 1e6:.2f}"])
    print(render(["clock buffer size", "cells", "mW", "uW each"], size_rows), file=out)


def control_members(design):
    netlist, cells = design.netlist, design.cells
    member = {}
    for tree, instance, pin in CONTROL_ROOTS:
        if instance is None:
            if pin not in netlist.ports:
                raise InputError(f"control root port {pin} is not in the netlist")
            net = pin
        else:
            if instance not in netlist.pins or pin not in netlist.pins[instance]:
                raise InputError(f"control root {instance}/{pin} is not in the netlist")
            net = netlist.pins[instance][pin]
        pending = [net]
        seen = {net}
        while pending:
            net = pending.pop()
            for load, _ in netlist.loads.get(net, []):
                if not BUFFER_CELL.match(netlist.cells[load]):
                    continue
                member.setdefault(load, tree)
                for out_net in output_nets(netlist, cells, load):
                    if out_net not in seen:
                        seen.add(out_net)
                        pending.append(out_net)
    return member


def original_net(design, roles, name):
    netlist, cells = design.netlist, design.cells
    current = name
    for _ in range(1000):
        inputs = [net for pin, net in netlist.pins[current].items()
                  if cells[netlist.cells[current]].directions.get(pin.split("[")[0]) == "input"]
        if len(inputs) != 1:
            return current
        driver, pin = netlist.driver.get(inputs[0], (None, inputs[0]))
        if driver is None:
            return ("port", inputs[0])
        if roles.get(driver) not in INSERTED_ROLES:
            return driver
        current = driver
    raise InputError(f"a loop of buffers ends at {name}")


def net_sinks(design, roles, driver):
    netlist, cells = design.netlist, design.cells
    if isinstance(driver, tuple):
        pending = [driver[1]]
    else:
        pending = output_nets(netlist, cells, driver)
    sinks = []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output":
            sinks.append(("port", net))
        for load, pin in netlist.loads.get(net, []):
            if roles.get(load) in INSERTED_ROLES:
                pending.extend(output_nets(netlist, cells, load))
            else:
                sinks.append((load, pin))
    return sinks


def place_of(design, item):
    if isinstance(item, tuple):
        key = item[1]
        if key not in design.port_centers:
            raise InputError(f"port {key} has no location in the DEF")
        return design.port_centers[key]
    return design.centers[item]


def buffer_kinds(design, roles, unit, args, out):
    members = control_members(design)
    kinds = {}
    driver_unit = {}
    distances = {}
    cache = {}
    for name, role in roles.items():
        if role not in ("placement", "repair"):
            continue
        origin = original_net(design, roles, name)
        driver_unit[name] = "ports" if isinstance(origin, tuple) else unit[origin]
        if name in members:
            kinds[name] = "control tree: " + members[name]
            continue
        key = origin if isinstance(origin, tuple) else ("cell", origin)
        if key not in cache:
            sinks = net_sinks(design, roles, origin)
            start = place_of(design, origin)
            far = 0.0
            for sink in sinks:
                end = place_of(design, sink if sink[0] == "port" else sink[0])
                far = max(far, abs(end[0] - start[0]) + abs(end[1] - start[1]))
            cache[key] = (len(sinks), far)
        loads, far = cache[key]
        distances[name] = (loads, far)
        if loads > FANOUT_LIMIT:
            kinds[name] = "fanout (over 8 loads)"
        elif far > args.long_wire_um:
            kinds[name] = "long wire"
        else:
            kinds[name] = "timing"

    order = ["control tree: " + tree for tree, _, _ in CONTROL_ROOTS] + ["fanout (over 8 loads)", "long wire", "timing"]
    prefixes = ["rebuffer", "fanout", "load_slew", "max_cap", "wire", "split"]
    rows = []
    for kind in order:
        names = [name for name, value in kinds.items() if value == kind]
        counts = Counter(re.sub(r"\d+$", "", name) for name in names)
        rows.append([kind, len(names), mw(sum(design.total(name) for name in names))] +
                    [counts.get(prefix, 0) for prefix in prefixes] + [sizes_text(design.netlist.cells[name] for name in names) or "-"])
    every = list(kinds)
    counts = Counter(re.sub(r"\d+$", "", name) for name in every)
    rows.append(["all", len(every), mw(sum(design.total(name) for name in every))] +
                [counts.get(prefix, 0) for prefix in prefixes] + [sizes_text(design.netlist.cells[name] for name in every)])
    print(render(["kind of net", "cells", "mW"] + prefixes + ["sizes"], rows), file=out)
    print(file=out)
    print(f"A buffer is on a control tree when it is reached from a control root through buffers, inverters and",
          file=out)
    print(f"delay cells. For the rest, the original net is found by walking back through placement, repair, hold and",
          file=out)
    print(f"port buffers to the first other driver, and its loads are the cells reached forward through the same",
          file=out)
    print(f"buffers. A net with more than {FANOUT_LIMIT} loads is a fanout net. Of the others, a net is a long wire when",
          file=out)
    print(f"the farthest load lies over {args.long_wire_um:.0f} um (x plus y, cell centers) from the driver, and the rest are timing.",
          file=out)
    print(file=out)

    tree_rows = []
    for tree, _, _ in CONTROL_ROOTS:
        names = [name for name, value in members.items() if value == tree]
        flow = [name for name in names if roles.get(name) in ("placement", "repair")]
        tree_rows.append([tree, len(names), f"{sum(design.total(name) for name in names) * 1e6:.2f}", len(flow),
                          sizes_text(design.netlist.cells[name] for name in names) or "-"])
    print(render(["control tree", "buffers and inverters", "uW", "placement or repair", "sizes"], tree_rows), file=out)
    print(file=out)

    far_values = sorted(far for loads, far in distances.values() if loads <= FANOUT_LIMIT)
    if far_values:
        marks = [100, 200, 300, 400, 600, 800]
        cells_over = [sum(1 for value in far_values if value > mark) for mark in marks]
        print(render(["driver to farthest load, nets of 8 loads or fewer"] + [f"> {mark} um" for mark in marks],
                     [["buffers"] + cells_over]), file=out)
        print(file=out)

    units = UNITS + ["u_vec_reset_sync", TOP_LEVEL, "ports"]
    unit_rows = []
    short = {"control tree: vec_clk reset": "vec reset", "control tree: reg_clk reset": "reg reset",
             "control tree: scan_en": "scan_en", "control tree: scan_mode": "scan_mode",
             "fanout (over 8 loads)": "fanout", "long wire": "long wire", "timing": "timing"}
    for name in units + sorted(set(driver_unit.values()) - set(units)):
        row = [name]
        total_count = 0
        total_watts = 0.0
        for kind in order:
            picked = [buffer for buffer, value in kinds.items() if value == kind and driver_unit[buffer] == name]
            row.append(f"{len(picked)} / {mw(sum(design.total(buffer) for buffer in picked))}")
            total_count += len(picked)
            total_watts += sum(design.total(buffer) for buffer in picked)
        if total_count:
            unit_rows.append(row + [f"{total_count} / {mw(total_watts)}"])
    print(render(["driving unit"] + [short[kind] + " n / mW" for kind in order] + ["all n / mW"], unit_rows), file=out)

    if args.stages:
        print(file=out)
        stages = [Path(path) for path in args.stages]
        presence = [read_stage_components(path) for path in stages]
        last = len(stages) - 1
        origin_of = {}
        for name in kinds:
            if name not in presence[last]:
                raise InputError(f"{name} is not in the last stage DEF {stages[last]}")
            first = last
            while first > 0 and name in presence[first - 1]:
                first -= 1
            origin_of[name] = stages[first].stem
        stage_names = []
        for path in stages:
            if path.stem in origin_of.values() and path.stem not in stage_names:
                stage_names.append(path.stem)
        stage_rows = []
        for kind in order:
            picked = [name for name, value in kinds.items() if value == kind]
            stage_rows.append([kind] + [sum(1 for name in picked if origin_of[name] == stage) for stage in stage_names])
        print(render(["kind of net, by the stage that added the buffer"] + stage_names, stage_rows), file=out)


def gate_analysis(design, roles, clock_pin, args, out):
    netlist, cells = design.netlist, design.cells
    gates = [name for name, role in roles.items() if role == "clock gate"]
    originals = {}
    for name in gates:
        if not name.startswith("clock_gate_copy_"):
            originals[name.replace("[", "__").replace("]", "__").replace(".", "_")] = name
    enables = read_rtl_enables(Path(args.rtl)) if args.rtl else {}

    records = []
    for gate in gates:
        clock_in = netlist.pins[gate].get("CLK")
        clock_out = netlist.pins[gate].get("GCLK")
        if clock_in is None or clock_out is None:
            raise InputError(f"clock gate {gate} lacks CLK or GCLK")
        rate_in = design.rate(gate, "CLK")
        rate_out = design.rate(gate, "GCLK")
        if gate.startswith("clock_gate_copy_"):
            stem = re.sub(r"_\d+$", "", gate[len("clock_gate_copy_"):])
            if stem not in originals:
                raise InputError(f"clock gate copy {gate} matches no original gate")
            original = originals[stem]
        else:
            original = gate
        driver = netlist.driver.get(clock_in, (None, None))[0]
        tree = []
        registers = []
        pending = [clock_out]
        while pending:
            net = pending.pop()
            for load, _ in netlist.loads.get(net, []):
                if roles.get(load) == "register":
                    registers.append(load)
                elif load in design.clock_group and roles.get(load) != "clock gate":
                    tree.append(load)
                    pending.extend(output_nets(netlist, cells, load))
        records.append({
            "gate": gate, "original": original, "enable": rate_out / rate_in if rate_in else 0.0,
            "registers": registers, "gate_mw": design.total(gate),
            "driver_mw": design.total(driver) if driver and roles.get(driver) == "gate driver" else 0.0,
            "buffer_mw": sum(design.total(name) for name in tree),
            "pins_mw": sum(min(clock_pin[name], design.total(name)) for name in registers),
        })

    rows = []
    for size in sorted({len(record["registers"]) for record in records}):
        picked = [record for record in records if len(record["registers"]) == size]
        copies = sum(1 for record in picked if record["gate"] != record["original"])
        rows.append([size, len(picked), copies, len(picked) - copies, size * len(picked)])
    rows.append(["all", len(records), sum(1 for record in records if record["gate"] != record["original"]),
                 sum(1 for record in records if record["gate"] == record["original"]),
                 sum(len(record["registers"]) for record in records)])
    print(render(["registers per gate", "gates", "copies", "originals", "registers"], rows), file=out)
    ungated = sum(1 for role in roles.values() if role == "register") - rows[-1][-1]
    print(f"{ungated} registers have no clock gate.", file=out)
    print(file=out)

    edges = [0.0, 0.001, 0.01, 0.02, 0.05, 0.1, 0.25, 0.5, 1.0000001]
    rows = []
    for low, high in zip(edges, edges[1:]):
        picked = [record for record in records if low <= record["enable"] < high]
        if not picked:
            continue
        label = f"{100 * low:g} to {min(100 * high, 100):g} %"
        totals = [sum(record[key] for record in picked) for key in ("gate_mw", "driver_mw", "buffer_mw", "pins_mw")]
        rows.append([label, len(picked), sum(len(record["registers"]) for record in picked)] +
                    [mw(value) for value in totals] + [mw(sum(totals))])
    totals = [sum(record[key] for record in records) for key in ("gate_mw", "driver_mw", "buffer_mw", "pins_mw")]
    rows.append(["all", len(records), sum(len(record["registers"]) for record in records)] +
                [mw(value) for value in totals] + [mw(sum(totals))])
    print(render(["enable rate (GCLK/CLK)", "gates", "registers", "gates mW", "drivers mW", "gate buffers mW",
                  "reg clock pins mW", "sum mW"], rows), file=out)
    print("Gate buffers here are all clock cells between GCLK and the registers (gate buffer and tree builder leaves).",
          file=out)
    print(file=out)

    grouped = defaultdict(list)
    for record in records:
        grouped[record["original"]].append(record)
    summary = []
    for original, members in grouped.items():
        rate = sum(record["enable"] for record in members) / len(members)
        registers = sorted(name for record in members for name in record["registers"])
        power = sum(record["gate_mw"] + record["driver_mw"] + record["buffer_mw"] + record["pins_mw"] for record in members)
        summary.append((rate, original, len(members), registers, power))
    summary.sort()
    rows = []
    for rate, original, copies, registers, power in summary[:args.lowest]:
        group = register_group(registers)
        key = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", original))
        rows.append([original, enables.get(key, "-"), copies, len(registers), group, f"{100 * rate:.3f}", mw(power)])
    print(render(["gate (original)", "RTL enable", "gates", "registers", "register group", "enable %",
                  "gate, driver, buffers, pins mW"], rows, title=f"Lowest enable rates, by original gate (copies together)"),
          file=out)
    print(file=out)
    rows = []
    by_family = defaultdict(list)
    for rate, original, copies, registers, power in summary:
        family = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", original))
        by_family[family].append((rate, copies, len(registers), power))
    for family, items in sorted(by_family.items(), key=lambda item: -sum(entry[3] for entry in item[1])):
        rates = [entry[0] for entry in items]
        rows.append([family, enables.get(family, "-"), len(items), sum(entry[1] for entry in items),
                     sum(entry[2] for entry in items), f"{100 * min(rates):.3f}", f"{100 * max(rates):.3f}",
                     mw(sum(entry[3] for entry in items))])
    print(render(["gate family", "RTL enable", "originals", "gates", "registers", "enable % min", "enable % max",
                  "mW"], rows), file=out)


def register_group(registers):
    names = sorted({re.sub(r"\$.*$", "", name) for name in registers})
    stems = sorted({re.sub(r"\[\d+\]$", "[*]", name) for name in names})
    if len(stems) <= 2:
        return ", ".join(stems)
    return ", ".join(stems[:2]) + f" and {len(stems) - 2} more"


def read_rtl_enables(folder):
    if not folder.is_dir():
        raise InputError(f"RTL folder not found: {folder}")
    modules = {}
    for path in sorted(folder.glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            modules[match[1]] = match[2]
    tops = [name for name, body in modules.items() if re.search(r"\bfmt_\w+\s+u_", body) and name not in ("fmt_clock_gate",)]
    instances = {}
    for top in tops:
        for module, instance in re.findall(r"^\s*(fmt_\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", modules[top], re.M | re.S):
            instances.setdefault(module, []).append(instance)
    enables = {}
    for module, body in modules.items():
        if module not in instances:
            continue
        stack = []
        events = [(match.start(), "begin", match) for match in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?", body)]
        events += [(match.start(), "end", match) for match in re.finditer(r"\bend\b", body)]
        events += [(match.start(), "gate", match) for match in
                   re.finditer(r"\bfmt_clock_gate\s+(\w+)\s*\((.*?)\);", body, re.S)]
        for position, kind, match in sorted(events, key=lambda item: item[0]):
            if kind == "begin":
                looped = re.search(r"\bfor\s*\([^;]*;[^;]*;[^)]*\)\s*$", body[max(0, position - 200):position])
                stack.append((match[1], bool(looped)))
            elif kind == "end":
                if stack:
                    stack.pop()
            else:
                enable = re.search(r"\.enable\s*\((.*?)\)\s*,?\s*\.", match[2] + ".", re.S)
                scope = ".".join(label + ("[*]" if looped else "") for label, looped in stack if label)
                for instance in instances[module]:
                    key = ".".join(part for part in (instance, scope, match[1]) if part)
                    enables[key] = " ".join(enable[1].split()) if enable else "-"
    return enables


def tie_analysis(design, roles, unit, out):
    netlist, cells = design.netlist, design.cells
    ties = [name for name, role in roles.items() if role == "tie"]
    fanout = {}
    kinds = Counter()
    for name in ties:
        loads = []
        for net in output_nets(netlist, cells, name):
            loads.extend(netlist.loads.get(net, []))
            if netlist.ports.get(net) == "output":
                loads.append(("port", net))
        fanout[name] = len(loads)
        for load, pin in loads:
            if load == "port":
                kinds["output port"] += 1
            elif cells[netlist.cells[load]].macro:
                kinds["SRAM " + re.sub(r"^[AB]_", "", re.sub(r"\[\d+\]$", "", pin))] += 1
            elif cells[netlist.cells[load]].register:
                kinds["register " + pin] += 1
            else:
                kinds["logic"] += 1
    rows = []
    for master in sorted({netlist.cells[name] for name in ties}):
        names = [name for name in ties if netlist.cells[name] == master]
        rows.append([master, len(names), sum(fanout[name] for name in names), mw(sum(design.total(name) for name in names))])
    rows.append(["all", len(ties), sum(fanout.values()), mw(sum(design.total(name) for name in ties))])
    print(render(["tie cell", "cells", "pins driven", "mW"], rows), file=out)
    print(file=out)
    histogram = Counter(fanout.values())
    print(render(["pins driven per tie cell", "cells"], [[size, count] for size, count in sorted(histogram.items())]),
          file=out)
    print(file=out)
    print(render(["pins driven by tie cells, by kind", "pins"], [[kind, count] for kind, count in kinds.most_common()]),
          file=out)
    print(file=out)
    by_unit = Counter(unit[name] for name in ties)
    print(render(["tie cells by unit", "cells"], [[name, count] for name, count in by_unit.most_common()]), file=out)


def main():
    parser = argparse.ArgumentParser(description="Break the workload power of a sign-off run folder down by group, "
                                                 "unit and cell role.")
    parser.add_argument("record", help="sign-off run folder (report.json, power/, activity/, layout/, placement/)")
    parser.add_argument("--stages", nargs="+", metavar="DEF", help="stage DEFs in flow order, the last being the final layout")
    parser.add_argument("--rtl", metavar="DIR", help="RTL folder, to name each clock gate by its enable")
    parser.add_argument("--long-wire-um", type=float, default=LONG_WIRE_UM)
    parser.add_argument("--clock-slew", type=float, default=CLOCK_SLEW_NS, help="clock slew in ns for the clock pin estimate")
    parser.add_argument("--lowest", type=int, default=15, help="gates listed by lowest enable rate")
    args = parser.parse_args()
    out = sys.stdout
    try:
        design = Design(args)
        roles, clock_pin = analyse(design)
        unit = assign_units(design)
        def section(title):
            print(file=out)
            print(title, file=out)
            print("=" * len(title), file=out)
            print(file=out)

        command = " ".join(["scripts/power_breakdown.py"] + sys.argv[1:])
        print(f"command: {command}", file=out)
        total = sum(row[4] for row in design.power.values())
        print(f"run folder {design.folder}: {total * 1e3:.3f} mW at typical on the workload, "
              f"{len(design.netlist.cells)} cells in the netlist, clocks {', '.join(design.clocks)}", file=out)

        section("1. Workload power by group")
        report_groups(design, roles, clock_pin, out)
        print(file=out)
        report_clock_estimate(design, roles, clock_pin, args.clock_slew, out)

        section("2. Power by unit")
        unit_table(design, roles, unit, clock_pin, out)

        section("3. Clock tree buffers by role")
        clock_buffer_table(design, roles, out)

        section("4. Placement and repair buffers by kind of net")
        buffer_kinds(design, roles, unit, args, out)

        section("5. Clock gates")
        gate_analysis(design, roles, clock_pin, args, out)

        section("6. Tie cells")
        tie_analysis(design, roles, unit, out)
    except InputError as error:
        out.flush()
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
