#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py    Sign-off power by cell kind and unit
# ==============================================================================

import argparse
import math
import os
import re
import sys
import textwrap

# ------------------------------------------------------------------------------
# Stages, kinds and units
# ------------------------------------------------------------------------------

STAGES = [
    ("placed", "placement"),
    ("cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("routed", "detailed route"),
    ("eco", "ECO"),
    ("final", "finish"),
]
STAGE_ORDER = ["synthesis"] + [label for _, label in STAGES]

CLOCK_LEVELS = [
    ("clock_root", "root"),
    ("clock_trunk", "trunk"),
    ("clock_gate_buffer", "gate buffers"),
    ("clock_middle", "middles"),
    ("clock_leaf", "leaves"),
    ("clock_pad", "balance pads"),
    ("clock_macro", "SRAM clock chains"),
    ("clock_free", "free-register drivers"),
]

SRAMS = "SRAMs"
CLOCK_OTHER = "clock tree, other buffers"
CLOCK_GATES = "clock gates"
CLOCK_MUXES = "clock muxes"
FLOPS = "flip-flops"
LATCHES = "latches"
DATA_BUFFERS = "data buffers and inverters"
HOLD_BUFFERS = "hold buffers"
LOGIC = "logic gates"
TIES = "tie cells"
APART = "fill, taps, decap, diodes"

CLOCK_TREE = ["clock tree, " + level for _, level in CLOCK_LEVELS] + [CLOCK_OTHER]
KINDS = [SRAMS] + CLOCK_TREE + [CLOCK_GATES, CLOCK_MUXES, FLOPS, LATCHES, DATA_BUFFERS,
                                HOLD_BUFFERS, LOGIC, TIES, APART]
POWER_GROUPS = [
    ("clock", CLOCK_TREE + [CLOCK_GATES, CLOCK_MUXES]),
    ("sequential", [FLOPS, LATCHES]),
    ("combinational", [DATA_BUFFERS, HOLD_BUFFERS, LOGIC, TIES]),
]

REPEATERS = {"buf": "buf", "bufbuf": "buf", "clkbuf": "buf",
             "inv": "inv", "clkinv": "inv", "clkinvlp": "inv", "bufinv": "inv"}
FILL = re.compile(r"^(fill|decap|tapvpwrvgnd|tapvgnd\w*|diode|fakediode)$")
FLOP = re.compile(r"^s?e?df\w*$")
LATCH = re.compile(r"^dl[xrs]\w*$")
GATE = re.compile(r"^s?dlclkp$")
MUX = re.compile(r"^mux\d\w*$")
MUX_DATA_PIN = re.compile(r"^A\d$")
HOLD_NAME = re.compile(r"^hold\d+$")
ANTENNA_LOAD = re.compile(r"antload\d*")

UNIT_NAMES = {
    "u_ring": "u_ring and resets",
    "u_ring_reset": "u_ring and resets",
    "u_core_reset": "u_ring and resets",
    "u_ring_clock_mux": "u_ring and resets",
}
PORTS = "ports"

LENGTH_CLASSES = [
    (50.0, "under 50"),
    (200.0, "50 to 200"),
    (500.0, "200 to 500"),
    (1000.0, "500 to 1000"),
    (math.inf, "over 1000"),
]

REQUIRED_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOP_GROUPS = 15


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def instances(count):
    return f"{count:,} instance" + ("" if count == 1 else "s")


def family(master):
    cell = master.rpartition("__")[2]
    return re.sub(r"_\d+$", "", cell)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_flat(name):
    return "." not in name


def unit_of(name):
    top = name.split(".", 1)[0]
    return UNIT_NAMES.get(top, top)


# ------------------------------------------------------------------------------
# Power table
# ------------------------------------------------------------------------------

class Power:
    def __init__(self):
        self.count = 0
        self.parts = [0.0, 0.0, 0.0, 0.0]

    def add(self, parts):
        self.count += 1
        for index, value in enumerate(parts):
            self.parts[index] += value

    @property
    def total(self):
        return self.parts[3]


# Fill, taps and diodes are summed as they are read, because they make up
# nine tenths of the table and need no netlist.
def read_table(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    rows = {}
    apart = Power()
    table_sum = 0.0
    with open(path) as table:
        first = table.readline()
        if not first.strip():
            fail(f"{path} is empty")
        header = first.rstrip("\n").split("\t")
        missing = [column for column in REQUIRED_COLUMNS if column not in header]
        if missing:
            fail(f"{path}: the header has no column {', '.join(missing)}")
        columns = [header.index(column) for column in REQUIRED_COLUMNS]
        width = len(header)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"{path} line {number}: unparsed row ({len(fields)} fields, the header has {width})")
            name, cell, *texts = (fields[index] for index in columns)
            try:
                values = [float(text) for text in texts]
            except ValueError:
                fail(f"{path} line {number}: unparsed row (not a number in {' '.join(texts)})")
            if not all(math.isfinite(value) for value in values) or not name or not cell:
                fail(f"{path} line {number}: unparsed row ({line.strip()})")
            table_sum += values[3]
            if FILL.match(family(cell)):
                apart.add(values)
                continue
            if name in rows:
                fail(f"{path} line {number}: {name} is listed twice")
            rows[name] = (cell, values)
    if not rows and not apart.count:
        fail(f"{path} has no rows")
    if not rows:
        fail(f"{path} holds only fill, taps and diodes")
    return rows, apart, apart.count + len(rows), table_sum


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        master = None
        pin = None
        box = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == master.name:
                    master = None
                elif pin is None:
                    if words[0] == "CLASS":
                        master.block = words[1] == "BLOCK"
                    elif words[0] == "SIZE" and len(words) >= 4:
                        master.size = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN" and len(words) >= 3:
                        master.origin = (float(words[1]), float(words[2]))
                    elif words[0] == "PIN" and len(words) >= 2:
                        pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                        box = None
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin["name"]:
                    if box:
                        pin["center"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    else:
                        pin["center"] = (master.size[0] / 2, master.size[1] / 2)
                    master.pins[pin["name"]] = pin
                    pin = None
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "RECT" and len(words) >= 5:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    if box is None:
                        box = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                    else:
                        box = [min(box[0], x1, x2), min(box[1], y1, y2),
                               max(box[2], x1, x2), max(box[3], y1, y2)]
    return masters


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def read_instance_names(path, masters):
    if not os.path.isfile(path):
        fail(f"no synthesized netlist {path}")
    cells = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in masters:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, masters):
        self.masters = masters
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.driver = {}
        self.loads = {}
        self.port_loads = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def output_nets(self, name):
        master = self.masters[self.cells[name]]
        return [net for pin, net in self.pins[name].items() if master.pins[pin]["direction"] == "OUTPUT"]

    def input_nets(self, name):
        master = self.masters[self.cells[name]]
        return [net for pin, net in self.pins[name].items() if master.pins[pin]["direction"] != "OUTPUT"]


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_bits(tokens, start, ranges):
    # Returns the bits of one expression, most significant first, and the
    # position behind it. Constants give None.
    token = tokens[start]
    if token == "{":
        bits = []
        position = start + 1
        while tokens[position] != "}":
            part, position = parse_bits(tokens, position, ranges)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], start
    if "'" in token or token.isdigit():
        if token.isdigit() or not token.split("'")[0]:
            fail(f"unsized constant {token} in the netlist")
        return [None] * int(token.split("'")[0]), start + 1
    name = token[1:] if token.startswith("\\") else token
    if tokens[start + 1] == "[":
        if tokens[start + 3] != "]":
            fail(f"unparsed part select of {name} in the netlist")
        return [f"{name}[{tokens[start + 2]}]"], start + 4
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], start + 1
    return [name], start + 1


def read_netlist(path, masters):
    if not os.path.isfile(path):
        fail(f"no final netlist {path}")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    result = Netlist(masters)
    ranges = {}
    assigns = []
    for statement in split_statements(tokens):
        if not statement or statement[0] in ("module", "endmodule"):
            continue
        head = statement[0]

        # Declarations
        if head in ("input", "output", "inout", "wire"):
            position = 1
            bus = None
            if statement[1] == "[":
                bus = (int(statement[2]), int(statement[4]))
                position = 6
            names = [word.lstrip("\\") for word in statement[position:] if word != ","]
            for name in names:
                bits = [name]
                if bus:
                    ranges[name] = bus
                    step = -1 if bus[0] >= bus[1] else 1
                    bits = [f"{name}[{index}]" for index in range(bus[0], bus[1] + step, step)]
                if head == "input":
                    result.inputs.update(bits)
                elif head == "output":
                    result.outputs.update(bits)
            continue
        if head == "assign":
            equal = statement.index("=")
            assigns.append((statement[1:equal], statement[equal + 1:]))
            continue

        # Instances
        if head not in masters or len(statement) < 3 or statement[2] != "(":
            fail(f"unparsed statement in {path}: {' '.join(statement[:6])}")
        master = masters[head]
        name = statement[1].lstrip("\\")
        pins = {}
        position = 3
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                fail(f"unparsed connection of {name} in {path}")
            pin = statement[position + 1]
            bits, position = parse_bits(statement, position + 3, ranges)
            if statement[position] != ")":
                fail(f"unparsed connection {name}.{pin} in {path}")
            position += 1
            if not bits:
                continue
            if pin in master.pins:
                names = [pin]
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in master.pins
                                  if key.startswith(pin + "[")), reverse=True)
                names = [f"{pin}[{index}]" for index in indices]
            if len(names) != len(bits):
                fail(f"{name}.{pin} has {len(bits)} bits in {path}, {head} has {len(names)}")
            for pin_name, bit in zip(names, bits):
                if bit is not None:
                    pins[pin_name] = bit
        if name in result.cells:
            fail(f"{name} is placed twice in {path}")
        result.cells[name] = head
        result.pins[name] = pins

    # Assigned ports stand for the nets behind them
    for left, right in assigns:
        left_bits, _ = parse_bits(left + [";"], 0, ranges)
        right_bits, _ = parse_bits(right + [";"], 0, ranges)
        if len(left_bits) != len(right_bits):
            fail(f"unparsed assign in {path}: {' '.join(left)}")
        for port, net in zip(left_bits, right_bits):
            if net is not None:
                result.alias[port] = net

    # Drivers and loads
    for name, pins in result.pins.items():
        master = masters[result.cells[name]]
        for pin, net in pins.items():
            net = result.net(net)
            pins[pin] = net
            if master.pins[pin]["direction"] == "OUTPUT":
                if net in result.driver:
                    fail(f"net {net} has two drivers in {path}")
                result.driver[net] = (name, pin)
            else:
                result.loads.setdefault(net, []).append((name, pin))
    for port in result.inputs:
        result.driver.setdefault(result.net(port), (None, port))
    for port in result.outputs:
        result.port_loads.setdefault(result.net(port), []).append(port)
    return result


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path, places=False):
    if not os.path.isfile(path):
        fail(f"no stage DEF {path}")
    cells = {}
    locations = {}
    ports = {}
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        else:
            fail(f"{path} has no COMPONENTS section")
        statement = ""
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if match and not FILL.match(family(match.group(2))):
                name = unescape(match.group(1))
                cells[name] = match.group(2)
                if places:
                    location = LOCATION.search(statement)
                    if location:
                        locations[name] = (int(location.group(1)), int(location.group(2)), location.group(3))
            statement = ""
        if not places:
            return cells, None, None, units

        # Port locations
        for line in layout:
            if line.startswith("PINS"):
                break
        statement = ""
        for line in layout:
            if line.startswith("END PINS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)", statement)
            location = LOCATION.search(statement)
            if match and location and "+ SPECIAL" not in statement:
                ports[unescape(match.group(1))] = (int(location.group(1)), int(location.group(2)))
            statement = ""
    return cells, locations, ports, units


def pin_point(master, pin, location, units):
    x, y, orient = location
    width, height = (value * units for value in master.size)
    px, py = master.pins[pin]["center"]
    px = (px + master.origin[0]) * units
    py = (py + master.origin[1]) * units
    offsets = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FW": (height - py, width - px), "FE": (py, px),
    }
    if orient not in offsets:
        fail(f"unknown orientation {orient}")
    dx, dy = offsets[orient]
    return x + dx, y + dy


# ------------------------------------------------------------------------------
# Kinds and stages
# ------------------------------------------------------------------------------

def clock_network(netlist, masters):
    # Clock pins. The SRAM LEF marks none, so its clk pins are taken by name.
    network = set()
    pending = []
    for name, pins in netlist.pins.items():
        master = masters[netlist.cells[name]]
        for pin, net in pins.items():
            entry = master.pins[pin]
            if entry["direction"] != "OUTPUT" and (entry["use"] == "CLOCK" or
                                                    (master.block and pin.lower().startswith("clk"))):
                pending.append(net)

    # Back through repeaters, gates and the data inputs of muxes
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = netlist.driver.get(net, (None, None))
        if name is None or name in network:
            continue
        master = masters[netlist.cells[name]]
        cell = family(master.name)
        if cell in REPEATERS:
            follow = [pin for pin in netlist.pins[name] if master.pins[pin]["direction"] != "OUTPUT"]
        elif GATE.match(cell):
            follow = ["CLK"]
        elif MUX.match(cell):
            follow = [pin for pin in netlist.pins[name] if MUX_DATA_PIN.match(pin)]
        else:
            continue
        network.add(name)
        pending += [netlist.pins[name][pin] for pin in follow if pin in netlist.pins[name]]

    # Repeaters hung on a clock net (antenna loads) toggle with the clock
    # although no clock pin lies behind them.
    pending = [net for name in network for net in netlist.output_nets(name)]
    while pending:
        for name, _ in netlist.loads.get(pending.pop(), []):
            if name not in network and family(netlist.cells[name]) in REPEATERS:
                network.add(name)
                pending += netlist.output_nets(name)
    return network


# Clock cells that the tree builder named are counted by their stage, the
# number of clock cells from the clock pin down to and including them.
def clock_stages(netlist, masters, network):
    stages = {}
    for start in network:
        path = []
        name = start
        while name in network and name not in stages and name not in path:
            path.append(name)
            inputs = [net for pin, net in netlist.pins[name].items()
                      if masters[netlist.cells[name]].pins[pin]["direction"] != "OUTPUT"]
            drivers = [netlist.driver.get(net, (None, None))[0] for net in inputs]
            drivers = [driver for driver in drivers if driver in network]
            name = drivers[0] if drivers else None
        depth = stages.get(name, 0)
        for name in reversed(path):
            depth += 1
            stages[name] = depth
    return stages


def kind_of(name, master, masters, network, stages):
    if masters[master].block:
        return SRAMS
    cell = family(master)
    if cell in REPEATERS:
        for prefix, level in CLOCK_LEVELS:
            if re.fullmatch(prefix + r"_\d+", name):
                return "clock tree, " + level
        if name in network and name in stages and not ANTENNA_LOAD.match(name):
            return f"clock tree, builder stage {stages[name]}"
        if name in network:
            return CLOCK_OTHER
        if HOLD_NAME.match(name):
            return HOLD_BUFFERS
        return DATA_BUFFERS
    if GATE.match(cell):
        return CLOCK_GATES
    if name in network:
        return CLOCK_MUXES
    if FLOP.match(cell):
        return FLOPS
    if LATCH.match(cell):
        return LATCHES
    if cell == "conb":
        return TIES
    return LOGIC


def prefix_of(name):
    prefix = re.sub(r"[\d_]+$", "", name)
    return prefix if prefix else "_<n>_"


def stage_paths(layout_dir):
    paths = [os.path.join(layout_dir, stem + ".def") for stem, _ in STAGES]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no stage DEF {path}")
    return paths


# A name that now holds a buffer where it held an inverter or a gate, or the
# other way round, was freed and taken again, so the cell counts as new.
def origins(synthesis, paths, final):
    origin = {name: "synthesis" for name in synthesis}
    previous = synthesis
    for path, (_, label) in zip(paths, STAGES):
        current = final if path == paths[-1] else read_def(path)[0]
        for name, master in current.items():
            old = previous.get(name)
            if old is None or REPEATERS.get(family(old)) != REPEATERS.get(family(master)):
                origin[name] = label
        previous = current
    return origin


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def normalized(shares):
    total = sum(shares.values())
    return {unit: value / total for unit, value in shares.items()} if total else {}


def add_shares(target, shares, weight=1.0):
    for unit, value in shares.items():
        target[unit] = target.get(unit, 0.0) + weight * value


class Units:
    # Clock cells are weighed by the clock pins below them, and other flat
    # cells by load pins, so a register bus does not outweigh a wide fanout.
    def __init__(self, netlist, network):
        self.netlist = netlist
        self.network = network
        self.ahead = {}
        self.behind = {}

    def forward(self, name):
        if name in self.ahead:
            return self.ahead[name]
        self.ahead[name] = {}
        clock = name in self.network
        shares = {}
        for net in self.netlist.output_nets(name):
            for load, _ in self.netlist.loads.get(net, []):
                if clock and load in self.network:
                    add_shares(shares, self.forward(load))
                elif not is_flat(load):
                    add_shares(shares, {unit_of(load): 1.0})
                else:
                    add_shares(shares, normalized(self.forward(load)))
        if not clock:
            shares = normalized(shares)
        self.ahead[name] = shares
        return shares

    def backward(self, name):
        if name in self.behind:
            return self.behind[name]
        self.behind[name] = {}
        shares = {}
        for net in self.netlist.input_nets(name):
            source, _ = self.netlist.driver.get(net, (None, None))
            if source is None:
                continue
            if not is_flat(source):
                add_shares(shares, {unit_of(source): 1.0})
            else:
                add_shares(shares, normalized(self.forward(source) or self.backward(source)))
        shares = normalized(shares)
        self.behind[name] = shares
        return shares

    def of(self, name):
        if not is_flat(name):
            return {unit_of(name): 1.0}
        return normalized(self.forward(name)) or self.backward(name) or {PORTS: 1.0}


def unit_order(units):
    def key(unit):
        lane = re.fullmatch(r"g_lane\[(\d+)\]", unit)
        if lane:
            return (0, int(lane.group(1)), unit)
        fixed = ["u_window", "u_ring and resets", "u_output"]
        if unit in fixed:
            return (1, fixed.index(unit), unit)
        return (3, 0, unit) if unit == PORTS else (2, 0, unit)
    return sorted(units, key=key)


# ------------------------------------------------------------------------------
# Data buffer nets
# ------------------------------------------------------------------------------

def source_of(name, netlist, kinds):
    steps = 0
    while True:
        inputs = netlist.input_nets(name)
        if len(inputs) != 1:
            fail(f"{name} is a buffer with {len(inputs)} inputs")
        driver, pin = netlist.driver.get(inputs[0], (None, None))
        if pin is None:
            return None, None
        if driver is None or kinds.get(driver) not in (DATA_BUFFERS, HOLD_BUFFERS):
            return driver, pin
        name = driver
        steps += 1
        if steps > len(netlist.cells):
            fail(f"a loop of buffers through {name}")


def bus_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def source_label(driver, pin, netlist, kinds):
    if pin is None:
        return "undriven", "none", PORTS
    if driver is None:
        return bus_of(pin), "port", PORTS
    kind = kinds[driver]
    if not is_flat(driver):
        unit = unit_of(driver)
        head, _, last = driver.rpartition(".")
        register = head + "." + bus_of(last.split("$")[0])
        if kind == SRAMS:
            return f"{driver} {bus_of(pin)}", "SRAM", unit
        if kind in (FLOPS, LATCHES):
            return register, "register", unit
        return register, kind, unit
    net = netlist.pins[driver][pin]
    if not is_flat(net):
        head, _, last = net.rpartition(".")
        return head + "." + bus_of(last), "logic", unit_of(net)
    return "unnamed logic", "logic", None


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows, text_columns):
    widths = [max([len(text)] + [len(row[index]) for row in rows if row]) for index, text in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        cells = []
        for index, (text, width) in enumerate(zip(row, widths)):
            cells.append(text.ljust(width) if index < text_columns else text.rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def paragraph(out, text):
    out += textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def milliwatts(watts):
    text = f"{1e3 * watts:.3f}"
    return "0.000" if text == "-0.000" else text


def share(part, whole):
    if not whole:
        return "n/a"
    text = f"{100 * part / whole:.1f}%"
    return "0.0%" if text == "-0.0%" else text


def section(out, title):
    out += [title, "-" * len(title), ""]




def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell kind and unit")
    parser.add_argument("--table", required=True, help="per-instance power table of sign-off")
    parser.add_argument("--layout", required=True, help="folder of the stage DEFs and final.v")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist that the layout read")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--sram-estimate", type=float, required=True,
                        help="power that sign-off adds for each SRAM, in mW")
    parser.add_argument("--run", default="", help="run name for the title")
    arguments = parser.parse_args()

    rows, apart, row_count, table_sum = read_table(arguments.table)
    paths = stage_paths(arguments.layout)
    masters = read_lefs(arguments.lef)
    unknown = sorted({cell for cell, _ in rows.values() if cell not in masters})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")

    # Table against the final netlist and layout
    netlist = read_netlist(os.path.join(arguments.layout, "final.v"), masters)
    absent = sorted(name for name in rows if name not in netlist.cells)
    if absent:
        fail(f"{instances(len(absent))} of the table not in the final netlist, "
             f"such as {', '.join(absent[:5])}")
    unlisted = sorted(name for name in netlist.cells if name not in rows)
    if unlisted:
        fail(f"{instances(len(unlisted))} of the final netlist without a power row, "
             f"such as {', '.join(unlisted[:5])}")
    changed = sorted(name for name, (cell, _) in rows.items() if netlist.cells[name] != cell)
    if changed:
        fail(f"{instances(len(changed))} with another cell in the table than in the netlist, "
             f"such as {changed[0]}")
    final_def = paths[-1]
    final, locations, ports, units = read_def(final_def, places=True)
    unplaced = sorted(name for name in netlist.cells if name not in locations)
    if unplaced:
        fail(f"{instances(len(unplaced))} of the netlist not placed in {final_def}, such as {unplaced[0]}")
    synthesis = read_instance_names(arguments.synthesis, masters)
    origin = origins(synthesis, paths, final)

    # Kinds
    network = clock_network(netlist, masters)
    stages = clock_stages(netlist, masters, network)
    kinds = {name: kind_of(name, cell, masters, network, stages) for name, (cell, _) in rows.items()}
    builder = sorted({kind for kind in kinds.values() if kind.startswith("clock tree, builder")},
                     key=lambda kind: int(kind.split()[-1]))
    power_groups = [(group, CLOCK_TREE + builder + [CLOCK_GATES, CLOCK_MUXES] if group == "clock" else members)
                    for group, members in POWER_GROUPS]
    by_kind = {kind: Power() for kind in KINDS + builder}
    by_kind[APART] = apart
    for name, (_, values) in rows.items():
        by_kind[kinds[name]].add(values)
    kind_sum = sum(power.total for power in by_kind.values())
    if abs(kind_sum - table_sum) > 1e-12 * max(1.0, len(rows)):
        fail(f"the kinds sum to {milliwatts(kind_sum)} mW, the table to {milliwatts(table_sum)} mW")
    block = {group: sum(by_kind[kind].total for kind in members) for group, members in power_groups}
    data_total = by_kind[DATA_BUFFERS].total

    # Units
    sys.setrecursionlimit(20000)
    attribution = Units(netlist, network)
    columns = ["SRAMs", "Registers", "Logic", "Data buffers", "Hold buffers", "Clock"]
    column_of = {SRAMS: "SRAMs", FLOPS: "Registers", LATCHES: "Registers", LOGIC: "Logic", TIES: "Logic",
                 DATA_BUFFERS: "Data buffers", HOLD_BUFFERS: "Hold buffers"}
    by_unit = {}
    unit_shares = {}
    for name, (_, values) in rows.items():
        shares = attribution.of(name)
        unit_shares[name] = shares
        column = column_of.get(kinds[name], "Clock")
        for unit, part in shares.items():
            entry = by_unit.setdefault(unit, {"cells": 0, **{key: 0.0 for key in columns}})
            entry[column] += part * values[3]
        by_unit[max(shares, key=shares.get)]["cells"] += 1

    # Data buffer nets and their sources
    buffers = sorted(name for name, kind in kinds.items() if kind == DATA_BUFFERS)
    by_length = {label: [0, 0.0, 0] for label in [label for _, label in LENGTH_CLASSES] + ["no load"]}
    groups = {}
    for name in buffers:
        master = masters[netlist.cells[name]]
        power = rows[name][1][3]
        output = [(pin, net) for pin, net in netlist.pins[name].items()
                  if master.pins[pin]["direction"] == "OUTPUT"]
        loads = netlist.loads.get(output[0][1], []) if output else []
        port_loads = netlist.port_loads.get(output[0][1], []) if output else []
        length = 0.0
        if loads or port_loads:
            pin, net = output[0]
            points = [pin_point(master, pin, locations[name], units)]
            for load, load_pin in loads:
                points.append(pin_point(masters[netlist.cells[load]], load_pin, locations[load], units))
            for port in port_loads:
                if port not in ports:
                    fail(f"port {port} is not placed in {final_def}")
                points.append(ports[port])
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            length = (max(xs) - min(xs) + max(ys) - min(ys)) / units
            label = next(label for limit, label in LENGTH_CLASSES if length < limit)
        else:
            label = "no load"
        entry = by_length[label]
        entry[0] += 1
        entry[1] += power
        entry[2] += len(loads) + len(port_loads)

        driver, driver_pin = source_of(name, netlist, kinds)
        source, source_kind, from_unit = source_label(driver, driver_pin, netlist, kinds)
        if from_unit is None:
            from_shares = attribution.of(driver)
            from_unit = max(from_shares, key=from_shares.get)
        group = groups.setdefault((source, source_kind, from_unit),
                                  {"buffers": 0, "power": 0.0, "length": 0.0, "to": {}})
        group["buffers"] += 1
        group["power"] += power
        group["length"] += length
        add_shares(group["to"], unit_shares[name], power)

    # Title
    sram = by_kind[SRAMS]
    estimate = arguments.sram_estimate * 1e-3
    title = "Power breakdown" + (f", run {arguments.run}" if arguments.run else "")
    out = [title, "=" * len(title), ""]
    paragraph(out, f"The sign-off power table {arguments.table} holds {row_count:,} rows, which sum to "
                   f"{milliwatts(table_sum)} mW. Its {sram.count} SRAMs carry only what their Liberty view "
                   f"gives ({milliwatts(sram.total / max(sram.count, 1))} mW each). Sign-off adds "
                   f"{arguments.sram_estimate:g} mW for each SRAM on top of the table, so its block power "
                   f"is {milliwatts(table_sum + sram.count * estimate)} mW and its macro power "
                   f"{milliwatts(sram.total + sram.count * estimate)} mW. Every figure below is in mW "
                   f"unless its column says otherwise, and every SRAM figure is an estimate.")

    # By kind
    section(out, "1. Power by kind")
    paragraph(out, "Clock cells are found by tracing back from the clock pins of the registers, clock "
                   "gates and SRAMs. The levels of the own clock tree are known by the names that its "
                   "script gives, and the tree builder's cells by their stage, counted in clock cells "
                   "from the clock pin. Every other buffer or inverter is a data buffer unless it is a hold "
                   "buffer. The power of each kind is given below.")
    kind_rows = []
    optional = tuple(CLOCK_TREE + builder) + (CLOCK_MUXES, LATCHES)
    for members in [[SRAMS]] + [group for _, group in power_groups] + [[APART]]:
        for kind in members:
            power = by_kind[kind]
            if kind in optional and not power.count:
                continue
            kind_rows.append([kind, f"{power.count:,}", milliwatts(power.parts[0]),
                              milliwatts(power.parts[1]), f"{1e6 * power.parts[2]:.2f}",
                              milliwatts(power.total), share(power.total, table_sum)])
        kind_rows.append(None)
    parts = [sum(power.parts[index] for power in by_kind.values()) for index in range(3)]
    kind_rows.append(["total", f"{row_count:,}", milliwatts(parts[0]), milliwatts(parts[1]),
                      f"{1e6 * parts[2]:.2f}", milliwatts(kind_sum), "100.0%"])
    out += table(["Kind", "Cells", "Internal", "Switching", "Leakage, uW", "Total", "Share"], kind_rows, 1)
    out.append("")
    paragraph(out, f"The rows add up to {milliwatts(kind_sum)} mW, and the table sums to "
                   f"{milliwatts(table_sum)} mW. The block's own cells (all but the SRAMs, fill, taps, "
                   f"decap and diodes) draw {milliwatts(sum(block.values()))} mW, which is "
                   f"{milliwatts(block['clock'])} mW of clock, {milliwatts(block['sequential'])} mW of "
                   f"sequential and {milliwatts(block['combinational'])} mW of combinational cells.")

    # Data buffers by stage
    section(out, "2. Data buffers and inverters by stage")
    paragraph(out, "A data buffer or inverter is counted at the first stage whose DEF holds it, or at "
                   "synthesis when the synthesized netlist holds it. Its prefix is its name without the "
                   "number. The stages added these:")
    stage_rows = []
    empty = []
    for stage in STAGE_ORDER:
        entries = {}
        for name in buffers:
            if origin.get(name) == stage:
                entry = entries.setdefault(prefix_of(name), [0, 0.0])
                entry[0] += 1
                entry[1] += rows[name][1][3]
        if not entries:
            empty.append(stage)
            continue
        for prefix, (count, power) in sorted(entries.items(), key=lambda item: -item[1][1]):
            stage_rows.append([stage, prefix, f"{count:,}", milliwatts(power), share(power, data_total)])
        stage_rows.append(None)
    unstaged = [name for name in buffers if origin.get(name) not in STAGE_ORDER]
    if unstaged:
        fail(f"no stage DEF holds {unstaged[0]}")
    stage_rows.append(["total", "", f"{len(buffers):,}", milliwatts(data_total), "100.0%"])
    out += table(["Stage", "Prefix", "Cells", "Total", "Share"], stage_rows, 2)
    out.append("")
    if empty:
        paragraph(out, f"No data buffer or inverter of the final layout was added at {' or '.join(empty)}.")

    # By unit
    section(out, "3. Power by unit")
    paragraph(out, "A cell with a hierarchical name belongs to its unit. A flat-named cell is shared among "
                   "the units of the hierarchical cells that it drives, one share for each load pin, and a "
                   "flat-named load (a buffer or gate) passes its share on in its own proportions. A "
                   "flat-named cell whose loads reach no hierarchical cell takes the units of its drivers "
                   "in the same way, and one that reaches neither is counted under ports. A clock tree cell "
                   "is shared by the number of register and SRAM clock pins below it, through the clock "
                   "gates. The ring node, its clock mux and the two reset synchronizers form one unit.")
    paragraph(out, "Cells counts each cell once, in the unit of its largest share. Clock holds the clock "
                   "tree, the clock gates and the clock mux. Fill, taps, decap and diodes are left out. "
                   "The units draw these:")
    unit_rows = []
    sums = {"cells": 0, **{key: 0.0 for key in columns}}
    own = table_sum - apart.total
    for unit in unit_order(by_unit):
        entry = by_unit[unit]
        total = sum(entry[key] for key in columns)
        unit_rows.append([unit, f"{entry['cells']:,}"] + [milliwatts(entry[key]) for key in columns] +
                         [milliwatts(total), share(total, own)])
        for key in sums:
            sums[key] += entry[key]
    unit_total = sum(sums[key] for key in columns)
    if abs(unit_total - own) > 1e-12 * max(1.0, len(rows)):
        fail(f"the units sum to {milliwatts(unit_total)} mW, the table without fill to {milliwatts(own)} mW")
    unit_rows.append(None)
    unit_rows.append(["total", f"{sums['cells']:,}"] + [milliwatts(sums[key]) for key in columns] +
                     [milliwatts(unit_total), "100.0%"])
    out += table(["Unit", "Cells"] + columns + ["Total", "Share"], unit_rows, 1)
    out.append("")

    # Net length
    section(out, "4. Data buffers by net length")
    paragraph(out, f"The nets that data buffers drive are classed by the half-perimeter of the bounding "
                   f"box of their pins in {final_def}. Clock and hold buffers are left out. Fanout is the "
                   f"mean number of loads, and per cell the mean power of one buffer:")
    length_rows = []
    for label, (count, power, fanout) in by_length.items():
        if label == "no load" and not count:
            continue
        length_rows.append([label, f"{count:,}", f"{fanout / count:.1f}" if count else "-", milliwatts(power),
                            f"{1e6 * power / count:.2f}" if count else "-", share(power, data_total)])
    length_rows.append(None)
    length_rows.append(["total", f"{len(buffers):,}", "", milliwatts(data_total), "", "100.0%"])
    out += table(["Length, um", "Buffers", "Fanout", "Total", "Per cell, uW", "Share"], length_rows, 1)
    out.append("")

    # Driver groups
    section(out, "5. Data buffers by source")
    paragraph(out, f"Each data buffer is traced back through buffers and inverters to the register, SRAM "
                   f"output, port or gate that drives its chain. The bits of one bus form one group. From "
                   f"is the unit of the source, and To the unit that takes the largest share of the "
                   f"group's buffer power. Of {len(groups):,} groups, the {TOP_GROUPS} that draw the "
                   f"most are:")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])[:TOP_GROUPS]
    group_rows = []
    for (source, source_kind, from_unit), group in ranked:
        to_unit = max(group["to"], key=group["to"].get) if group["to"] else "-"
        group_rows.append([source, source_kind, from_unit, to_unit, f"{group['buffers']:,}",
                           f"{group['length'] / group['buffers']:.0f}", milliwatts(group["power"]),
                           share(group["power"], data_total)])
    top_power = sum(group["power"] for _, group in ranked)
    group_rows.append(None)
    group_rows.append([f"{len(ranked)} groups", "", "", "", f"{sum(group['buffers'] for _, group in ranked):,}",
                       "", milliwatts(top_power), share(top_power, data_total)])
    out += table(["Source", "Kind", "From", "To", "Buffers", "Length, um", "Total", "Share"], group_rows, 4)
    print("\n".join(out))


if __name__ == "__main__":
    main()
