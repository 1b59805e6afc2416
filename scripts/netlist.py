import os
import re
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name)
               for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
SRAM_MODEL_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b" + str((value >> bit) & 1) for bit in reversed(range(32))]
    width, rest = literal.split("'")
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest[1:] if rest[0] not in "sS" else rest[2:]
    digits = digits.replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(char * per_digit if char.lower() in "xz?" else format(int(char, 16), f"0{per_digit}b")
                       for char in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower().replace("?", "z") for bit in bits]


class CellLibrary:
    """Pin directions of the kit's cells and SRAM macros, read from their simulation models."""

    def __init__(self, files):
        self.outputs = {}
        module = None
        for path in files:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "module":
                        module = re.split(r"[\s(;]", line.split(None, 1)[1], 1)[0]
                        self.outputs.setdefault(module, set())
                    elif words[0] == "endmodule":
                        module = None
                    elif module and words[0] == "output":
                        declared = re.sub(r"\[[^\]]*\]", "", line.split(None, 1)[1])
                        self.outputs[module] |= {name for name in re.split(r"[\s,;]+", declared) if name}

    def knows(self, master):
        return master in self.outputs

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ())

    def is_sequential(self, master):
        return re.match(r"sg13g2_(sdf|df|dlh|dll|slgcp|lgcp)|RM_IHPSG13", master) is not None


def library_files():
    macros = [os.path.join(SRAM_MODEL_DIR, name) for name in sorted(os.listdir(SRAM_MODEL_DIR))
              if name.startswith("RM_IHPSG13") and "behavioral" not in name]
    return CELL_MODELS + macros


def model_files(netlist):
    """The kit's models that a simulation of the netlist needs: every cell model and the macros it uses."""
    macros = sorted({master for master, _ in netlist.instances.values() if master.startswith("RM_IHPSG13")})
    return CELL_MODELS + [os.path.join(SRAM_MODEL_DIR, macro + ".v") for macro in macros] + \
        [os.path.join(SRAM_MODEL_DIR, core) for core in SRAM_CORES]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.assigns = []
        with open(path) as handle:
            tokens = tokenize(handle.read())
        self._parse(tokens)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if library.is_output(master, pin):
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns:
            self.drivers[target].append(("=", source))
            self.loads[source].append(("=", target))

    # PARSING
    def _parse(self, tokens):
        self.tokens = tokens
        self.index = 0
        modules = 0
        while self.index < len(tokens):
            if self._peek() == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("the netlist holds more than one module; a flat netlist is expected")
                self._module()
            else:
                self.index += 1
        if modules == 0:
            raise NetlistError("the netlist holds no module")

    def _peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][1] if position < len(self.tokens) else None

    def _take(self, expected=None):
        value = self._peek()
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r} but found {value!r} near token {self.index}")
        self.index += 1
        return value

    def _module(self):
        self._take("module")
        self.name = self._take()
        while self._take() != ";":
            pass
        while self._peek() != "endmodule":
            keyword = self._peek()
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._declaration()
            elif keyword == "assign":
                self._assign()
            elif self.tokens[self.index][0] == "name":
                self._instance()
            else:
                raise NetlistError(f"unexpected {keyword!r} in the module body")
        self._take("endmodule")

    def _range(self):
        self._take("[")
        msb = int(self._take())
        self._take(":")
        lsb = int(self._take())
        self._take("]")
        return msb, lsb

    def _declaration(self):
        kind = self._take()
        bounds = self._range() if self._peek() == "[" else None
        while True:
            name = self._take()
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self._take() == ";":
                break

    def _bits(self, name, bounds=None):
        if bounds is None:
            bounds = self.ranges.get(name)
            if bounds is None:
                return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _expression(self):
        kind, value = self.tokens[self.index]
        if value == "{":
            self._take()
            bits = []
            while True:
                bits += self._expression()
                if self._take() == "}":
                    return bits
        if kind == "number":
            self._take()
            return constant_bits(value)
        name = self._take()
        if self._peek() == "[":
            if self._peek(2) == ":":
                return self._bits(name, self._range())
            self._take("[")
            bit = self._take()
            self._take("]")
            return [f"{name}[{bit}]"]
        return self._bits(name)

    def _assign(self):
        self._take("assign")
        target = self._expression()
        self._take("=")
        source = self._expression()
        self._take(";")
        if len(target) != len(source):
            raise NetlistError(f"assign of {len(source)} bits to {len(target)} bits")
        self.assigns += list(zip(target, source))

    def _instance(self):
        master = self._take()
        name = self._take()
        if not self.library.knows(master):
            raise NetlistError(f"no simulation model for cell {master} ({name})")
        pins = {}
        self._take("(")
        while self._peek() != ")":
            self._take(".")
            pin = self._take()
            self._take("(")
            bits = self._expression() if self._peek() != ")" else [None]
            self._take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self._peek() == ",":
                self._take()
        self._take(")")
        self._take(";")
        self.instances[name] = (master, pins)

    # QUERIES
    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def follow_buffers(self, net, parity=0, seen=None):
        """Loads reached from a net through buffers, inverters and assigns, with their inversion parity."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        reached = []
        for name, pin in self.loads.get(net, []):
            if name == "=":
                reached += self.follow_buffers(pin, parity, seen)
                continue
            master = self.master(name)
            kind = repeater(master)
            if kind and pin == "A":
                output = self.pin_net(name, "Y" if kind == "inverter" else "X")
                if output is not None:
                    reached += self.follow_buffers(output, parity ^ (kind == "inverter"), seen)
            else:
                reached.append((name, pin, parity))
        if self.ports.get(net.split("[")[0]) == "output":
            reached.append((None, net, parity))
        return reached

    def source_cone(self, net):
        """Sequential outputs and ports that reach a net through combinational cells."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if current.split("[")[0] in self.ports:
                found.add(("port", current))
            for name, pin in self.drivers.get(current, []):
                if name == "=":
                    stack.append(pin)
                    continue
                master = self.master(name)
                if self.library.is_sequential(master):
                    found.add(("register", name))
                elif master.startswith("sg13g2_tie"):
                    found.add(("constant", master))
                else:
                    stack += [input_net for input_pin, input_net in self.instances[name][1].items()
                              if not self.library.is_output(master, input_pin)]
        return found


def repeater(master):
    if re.match(r"sg13g2_(buf|dlygate|dlyb)", master):
        return "buffer"
    if re.match(r"sg13g2_inv_", master):
        return "inverter"
    return None


def scan_flops(netlist):
    return sorted(name for name, (master, _) in netlist.instances.items() if master.startswith("sg13g2_sdf"))


def reset_synchronizer_flops(netlist):
    """Flops whose asynchronous reset comes from the reset ports through gates alone, with no register between."""
    found = []
    for name in scan_flops(netlist):
        cone = netlist.source_cone(netlist.pin_net(name, "RESET_B"))
        ports = {net.split("[")[0] for kind, net in cone if kind == "port"}
        if ports & {"vec_rst_n", "reg_rst_n"} and not any(kind == "register" for kind, _ in cone):
            found.append(name)
    return found


def instance_text(text, name):
    """Start and end of an instance's connection list in the netlist text."""
    for head in (re.escape("\\" + name) + r"\s", re.escape(name) + r"\s*\("):
        match = re.search(r"(?m)^\s*[A-Za-z_]\w*\s+" + head, text)
        if match:
            return match.end(), text.index(";", match.end())
    raise NetlistError(f"instance {name} not found in the netlist text")
