"""Reader for the flat gate-level Verilog netlist that the layout writes, and for what the scripts need of LEF,
DEF and Liberty: pin directions, clocked masters, cell sizes, placed cells and cell functions."""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=])
""", re.X | re.S)

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """One flat module. Nets are single bits, with names such as `a` or `a[3]`."""

    def __init__(self, path):
        self.path = str(path)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self._tokens = self._tokenize(Path(path).read_text())
        self._position = 0
        self._parse()
        self._tokens = None

    # tokens
    def _tokenize(self, text):
        tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.path}:{line}: cannot read {text[position:position + 30]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind != "space":
                if kind == "escaped":
                    kind, value = "name", value[1:]
                tokens.append((kind, value, line))
            line += value.count("\n") if kind == "space" else 0
            position = match.end()
        return tokens

    def _peek(self):
        if self._position >= len(self._tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self._tokens[self._position]

    def _next(self, expected=None):
        token = self._peek()
        self._position += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        return token

    def _name(self):
        kind, value, line = self._next()
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value

    def _number(self):
        kind, value, line = self._next()
        if kind != "number":
            raise NetlistError(f"{self.path}:{line}: expected a number, found {value!r}")
        return int(value)

    # module
    def _parse(self):
        self._next("module")
        self.name = self._name()
        self._next("(")
        while self._peek()[1] != ")":
            self._next()
        self._next(")")
        self._next(";")
        while True:
            kind, value, line = self._peek()
            if value == "endmodule":
                self._next()
                break
            if value in ("input", "output", "inout", "wire"):
                self._declaration()
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance()
            else:
                raise NetlistError(f"{self.path}:{line}: unexpected {value!r}")
        if self._position != len(self._tokens):
            raise NetlistError(f"{self.path}: more than one module; only flat netlists are read")

    def _range(self):
        self._next("[")
        high = self._number()
        self._next(":")
        low = self._number()
        self._next("]")
        return high, low

    def _declaration(self):
        direction = self._next()[1]
        bits = None
        if self._peek()[1] == "[":
            bits = self._range()
        while True:
            name = self._name()
            self.widths[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self._next()[1] == ";":
                break

    def bits_of(self, name):
        """Bits of a declared net or port, most significant first."""
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self):
        kind, value, line = self._peek()
        if value == "{":
            self._next()
            bits = []
            while True:
                bits += self._expression()
                if self._next()[1] == "}":
                    return bits
        if kind == "constant":
            self._next()
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            if base != "b":
                raise NetlistError(f"{self.path}:{line}: only binary constants are read, found {value!r}")
            digits = digits.lstrip("sS")[1:].replace("_", "")
            digits = digits.rjust(int(width), "0") if width else digits
            return [f"1'b{digit}" for digit in digits]
        name = self._name()
        if self._peek()[1] != "[":
            return self.bits_of(name)
        self._next("[")
        high = self._number()
        if self._peek()[1] == ":":
            self._next()
            low = self._number()
            self._next("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self._next("]")
        return [f"{name}[{high}]"]

    def _assign(self):
        self._next("assign")
        left = self._expression()
        self._next("=")
        right = self._expression()
        self._next(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for a, b in zip(left, right):
            self._join(a, b)

    def _instance(self):
        master = self._name()
        line = self._peek()[2]
        name = self._name()
        if name in self.instances:
            raise NetlistError(f"{self.path}:{line}: instance {name} appears twice")
        instance = Instance(name, master)
        self._next("(")
        while self._peek()[1] != ")":
            self._next(".")
            pin = self._name()
            self._next("(")
            instance.pins[pin] = [] if self._peek()[1] == ")" else self._expression()
            self._next(")")
            if self._peek()[1] == ",":
                self._next()
        self._next(")")
        self._next(";")
        self.instances[name] = instance

    # nets joined by assign statements
    def _join(self, a, b):
        a, b = self.net(a), self.net(b)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit


def lef_statements(paths):
    """(macro, pin, words) for each statement inside a macro of the given LEF files; pin is None outside pins."""
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                yield master, None, words
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
            elif master:
                yield master, pin, words


def lef_abstract(path):
    """A block's abstract: its SIZE as written, {layer: [rect]} of its obstructions, and {pin: [(layer, rect)]}
    of its signal pins, supply pins left out; a rect is its four coordinates as written."""
    size = None
    obstructions, pins, supplies = {}, {}, set()
    layer = None
    for _, pin, words in lef_statements([path]):
        if words[0] == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise NetlistError(f"unparsed SIZE in {path}: {' '.join(words)}")
            size = (words[1], words[3])
        elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5 or layer is None:
                raise NetlistError(f"unparsed RECT in {path}: {' '.join(words)}")
            if pin is None:
                obstructions.setdefault(layer, []).append(tuple(words[1:]))
            else:
                pins.setdefault(pin, []).append((layer, tuple(words[1:])))
    if size is None:
        raise NetlistError(f"no SIZE in {path}")
    return size, obstructions, {pin: shapes for pin, shapes in pins.items() if pin not in supplies}


def unit_of_name(name):
    """g_lane[0].u_lane for g_lane[0].u_lane.sum[3]$_DFF_P_, or None for a name without hierarchy."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


def lef_directions(paths):
    """Signal pin directions of every macro in the given LEF files: {master: {pin: INPUT|OUTPUT|INOUT}}."""
    masters = {}
    for master, pin, words in lef_statements(paths):
        if words[0] == "MACRO":
            masters[master] = {}
        elif pin and words[0] == "DIRECTION" and len(words) > 1:
            masters[master][pin] = words[1]
        elif pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
            masters[master].pop(pin, None)
    return masters


def lef_clocked_masters(paths):
    """Masters that a trace through logic stops at: cells with a clock pin, and blocks."""
    clocked = set()
    for master, pin, words in lef_statements(paths):
        if (pin is None and words[:2] == ["CLASS", "BLOCK"]) or (pin and words[:2] == ["USE", "CLOCK"]):
            clocked.add(master)
    return clocked


def lef_sizes(paths):
    """{master: (width, height)} in microns."""
    sizes = {}
    for master, pin, words in lef_statements(paths):
        if pin is None and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    """Placed cells of a DEF, {name: (master, x, y, orientation)} in DEF units, with the die box and the units
    per micron."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x), int(y), orientation)
    return components, die, units


# Liberty cell functions
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
LIBERTY_ITEM = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|\bfunction\s*:\s*\"([^\"]*)\""
                          r"|\b(ff|latch|statetable)\s*\(|\b(clock_gating_integrated_cell)\s*:")


def liberty_cells(paths, wanted=None):
    """{cell: {"outputs": {pin: function}, "kind": "logic"|"flop"|"gate"}} of the wanted cells (all if None),
    a flop standing for any storage cell and a gate for a clock gate; the first file that has a cell gives it."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(LIBERTY_CELL.finditer(text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if (wanted is not None and name not in wanted) or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            outputs, directions, kind, pin = {}, {}, "logic", None
            for item in LIBERTY_ITEM.finditer(text, match.end(), end):
                if item.group(1):
                    pin = item.group(1)
                elif item.group(2) and pin:
                    directions[pin] = item.group(2)
                elif item.group(3) is not None and pin:
                    outputs[pin] = item.group(3)
                elif item.group(5):
                    kind = "gate"
                elif item.group(4) and kind == "logic":
                    kind = "flop"
            outputs = {pin: function for pin, function in outputs.items() if directions.get(pin) == "output"}
            cells[name] = {"outputs": outputs, "kind": kind}
    return cells


def port_ends(netlist, driver, loads):
    """Enter each port bit of the netlist as its net's driver (an input) or as one of its loads (an output),
    as ("port", bit)."""
    for name, direction in netlist.ports.items():
        for bit in netlist.bits_of(name):
            net = netlist.net(bit)
            if direction == "input":
                driver[net] = ("port", bit)
            else:
                loads.setdefault(net, []).append(("port", bit))


class Connectivity:
    """Driver and loads of every net, with pin directions from LEF."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        port_ends(netlist, self.driver, self.loads)
        for instance in netlist.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"no LEF for {instance.master} (instance {instance.name})")
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    net = netlist.net(bit)
                    name = pin if pin in pins else f"{pin}[{len(bits) - 1 - index}]"
                    if name not in pins:
                        raise NetlistError(f"{instance.master} has no signal pin {name} (instance {instance.name})")
                    member = (instance.name, name)
                    if pins[name] == "OUTPUT":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = member
                    else:
                        self.loads.setdefault(net, []).append(member)

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance].pins.get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{instance}/{pin} is not connected to one net")
        return self.netlist.net(bits[0])


def lef_clock_pins(paths):
    """{master: {pin}} of the pins marked USE CLOCK."""
    pins = {}
    for master, pin, words in lef_statements(paths):
        if pin and words[:2] == ["USE", "CLOCK"]:
            pins.setdefault(master, set()).add(pin)
    return pins


def lef_blocks(paths):
    """Masters of class BLOCK (the SRAM models)."""
    return {master for master, pin, words in lef_statements(paths) if pin is None and words[:2] == ["CLASS", "BLOCK"]}


def lef_sites(paths):
    """{site: (width, height)} in microns, from the SITE definitions of the given LEF files."""
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def def_rows(path):
    """ROW statements of a DEF: [(name, site, x, y, orientation, columns, rows, step_x, step_y)] in DEF units."""
    rows = []
    pattern = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        name, site, x, y, orientation, columns, count, step_x, step_y = match.groups()
        rows.append((name, site, int(x), int(y), orientation, int(columns or 1), int(count or 1),
                     int(step_x or 0), int(step_y or 0)))
    return rows
