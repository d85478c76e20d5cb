#!/usr/bin/env python3
"""Spare cells and revision pairs of a placed or final DEF against the
insertion record.

The spares are counted by kind, clock and tile, and the largest routed
(Manhattan) distance from a standard cell to the nearest spare of each kind is
given. Every recorded spare must be in the DEF as recorded and FIXED, with its
inputs on its group's tie net and a flip-flop's clock pin reached from its
clock's root through buffers and inverters alone. Exit 1 on any finding, and
2 when an input can't be read.
"""

import argparse
import collections
import fnmatch
import re
import sys

KINDS = {
    "inv": ("inverter", r"(INV|CKINV)"),
    "buf": ("buffer", r"(BUF|HB)"),
    "nand": ("NAND2", r"NAND2"),
    "nor": ("NOR2", r"NOR2"),
    "aoi": ("AOI22", r"AOI22"),
    "oai": ("OAI22", r"OAI22"),
    "xor": ("XOR2", r"XOR2"),
    "xnor": ("XNOR2", r"XNOR2"),
    "flop": ("flop", r"SDF"),
    "lite": ("lite flop", r"SDF"),
    "tie": ("tie-low", r"TIELO"),
}
REACH_KINDS = ["inv", "buf", "nand", "nor", "aoi", "oai", "xor", "xnor", "flop", "tie"]
FLOP_KINDS = ("flop", "lite")
GATE_KINDS = ("inv", "buf", "nand", "nor", "aoi", "oai", "xor", "xnor")
RECORD_COLUMNS = ["instance", "kind", "master", "clock", "tile", "x", "y", "orient"]
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# the record may give the database's names for the orientations
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS",
                    "MXR90": "FW"}
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
SPARE_NAME = re.compile(r"spare_(\d\d)_(\d\d)_([a-z]+)(\d+)$")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS",
                    "GROUPS", "FILLS", "STYLES", "SCANCHAINS")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY")
FAST_COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")
CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+\s*\))*\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = None
        self.width = None
        self.height = None
        self.pins = {}
        self.uses = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def clock_pin(self):
        clocks = [pin for pin, use in self.uses.items() if use == "CLOCK"]
        return clocks[0] if len(clocks) == 1 else None


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"can't read LEF {path}: {error.strerror}")
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            macro = Macro(match.group(1))
            body = match.group(2)
            pins = list(re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S))
            outside = body
            for pin in reversed(pins):
                outside = outside[:pin.start()] + outside[pin.end():]
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                macro.pins[pin.group(1)] = direction.group(1) if direction else None
                macro.uses[pin.group(1)] = use.group(1) if use else "SIGNAL"
            cls = re.search(r"^\s*CLASS\s+([^;]+);", outside, re.M)
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", outside, re.M)
            if cls is None or size is None:
                raise InputError(f"LEF {path}: macro {macro.name} has no CLASS or SIZE")
            macro.cls = " ".join(cls.group(1).split())
            macro.width, macro.height = float(size.group(1)), float(size.group(2))
            for pin, direction in macro.pins.items():
                if direction is None and macro.uses[pin] not in ("POWER", "GROUND"):
                    raise InputError(f"LEF {path}: pin {macro.name}/{pin} has no DIRECTION")
            macros[macro.name] = macro
            found += 1
        if found == 0:
            raise InputError(f"LEF {path} holds no macro")
    return macros


class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master, self.status, self.x, self.y, self.orient = master, status, x, y, orient


class Design:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.spacers = 0
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def statements(lines, first, path):
    """Statements of a section, each '- ... ;', with their first line number."""
    text, start = [], None
    for number, line in lines:
        stripped = line.strip()
        if not text:
            if stripped.startswith("END "):
                return
            if not stripped.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed line in {first}: {stripped[:80]}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise InputError(f"{path}: no END {first}")


def parse_component(statement, number, path, macros, design):
    try:
        read_component(statement, number, path, macros, design)
    except (IndexError, ValueError):
        raise InputError(f"{path}:{number}: unparsed component: {statement[:80]}")


def read_component(statement, number, path, macros, design):
    match = FAST_COMPONENT.match(statement)
    if match:
        name, master, status, x, y, orient = match.groups()
        placement = (status, int(x), int(y), orient)
    else:
        tokens = statement.split()
        if len(tokens) < 4 or tokens[-1] != ";":
            raise InputError(f"{path}:{number}: unparsed component: {statement[:80]}")
        name, master = tokens[1], tokens[2]
        placement = ("UNPLACED", None, None, None)
        index = 3
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise InputError(f"{path}:{number}: unparsed component: {statement[:80]}")
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                    raise InputError(f"{path}:{number}: unparsed placement: {statement[:80]}")
                placement = (keyword, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif keyword == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            elif keyword == "ROUTEHALO":
                index += 5
            elif keyword == "PROPERTY":
                index += 4
            else:
                raise InputError(f"{path}:{number}: unparsed component attribute {keyword}: {statement[:80]}")
            if index >= len(tokens):
                raise InputError(f"{path}:{number}: unparsed component: {statement[:80]}")
    macro = macros.get(master)
    if macro is None:
        raise InputError(f"{path}:{number}: unknown master {master} of {unescape(name)}")
    if placement[0] in ("PLACED", "FIXED", "COVER") and placement[3] not in ORIENTS:
        raise InputError(f"{path}:{number}: unknown orientation {placement[3]}")
    if macro.cls == "CORE SPACER":
        design.spacers += 1
        return
    design.components[unescape(name)] = Component(master, *placement)


def parse_pin(statement, number, path, design):
    tokens = statement.split()
    name = tokens[1]
    direction = None
    for index, token in enumerate(tokens[:-1]):
        if token == "DIRECTION" and tokens[index - 1] == "+":
            direction = tokens[index + 1]
    if direction is None:
        raise InputError(f"{path}:{number}: pin {name} has no DIRECTION")
    design.ports[unescape(name)] = direction


def add_net(design, name, text, number, path):
    if not CONNECTIONS.fullmatch(text):
        raise InputError(f"{path}:{number}: unparsed connections of net {unescape(name)}: {text[:80]}")
    name = unescape(name)
    connections = [(unescape(inst), unescape(pin)) for inst, pin in CONNECTION.findall(text)]
    design.nets[name] = connections
    for connection in connections:
        if connection[0] != "PIN":
            design.pin_net[connection] = name


def parse_nets(lines, path, design):
    # Routing takes most of a final DEF, so only the connections ahead of the
    # first '+' are tokenized and the rest of a net is skipped to its ';'.
    state, name, text, start = "next", None, [], None
    for number, line in lines:
        if state == "route":
            if line.rstrip().endswith(";"):
                state = "next"
            continue
        stripped = line.strip()
        if state == "next":
            if stripped.startswith("END NETS"):
                return
            if not stripped.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed line in NETS: {stripped[:80]}")
            parts = stripped.split(None, 2)
            if len(parts) < 2:
                raise InputError(f"{path}:{number}: unparsed net: {stripped[:80]}")
            name, start, text = parts[1], number, []
            stripped = parts[2] if len(parts) == 3 else ""
            state = "connections"
        cut = min((index for index in (stripped.find("+"), stripped.find(";")) if index >= 0), default=-1)
        if cut < 0:
            text.append(stripped)
            continue
        text.append(stripped[:cut])
        add_net(design, name, " ".join(text), start, path)
        state = "next" if stripped.endswith(";") else "route"
    raise InputError(f"{path}: no END NETS")


def read_def(path, macros):
    design = Design()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read DEF {path}: {error.strerror}")
    counts = {}
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            tokens = stripped.split()
            keyword = tokens[0]
            try:
                if keyword == "UNITS":
                    design.units = int(tokens[3])
                elif keyword == "ROW":
                    step = int(tokens[11]) if tokens[10] == "STEP" else 0
                    design.rows.append((int(tokens[3]), int(tokens[4]), step))
                elif keyword in ("COMPONENTS", "PINS", "NETS"):
                    counts[keyword] = int(tokens[1])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line: {stripped[:80]}")
            if keyword in HEADER_STATEMENTS:
                pass
            elif keyword == "COMPONENTS":
                for start, statement in statements(lines, keyword, path):
                    parse_component(statement, start, path, macros, design)
            elif keyword == "PINS":
                for start, statement in statements(lines, keyword, path):
                    parse_pin(statement, start, path, design)
            elif keyword == "NETS":
                parse_nets(lines, path, design)
            elif keyword in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise InputError(f"{path}: no END {keyword}")
            elif stripped == "END DESIGN":
                break
            else:
                raise InputError(f"{path}:{number}: unparsed line: {stripped[:80]}")
        else:
            raise InputError(f"{path}: no END DESIGN")
    found = {"COMPONENTS": len(design.components) + design.spacers, "PINS": len(design.ports),
             "NETS": len(design.nets)}
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in counts:
            raise InputError(f"{path}: no {section} section")
        if counts[section] != found[section]:
            raise InputError(f"{path}: {found[section]} {section.lower()} read, {counts[section]} declared")
    if design.units is None or not design.rows:
        raise InputError(f"{path}: no UNITS or no ROW")
    return design


def read_record(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"can't read record {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != RECORD_COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(RECORD_COLUMNS)}")
    record = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} columns, not {len(RECORD_COLUMNS)}")
        entry = dict(zip(RECORD_COLUMNS, fields))
        try:
            entry["x"], entry["y"] = int(entry["x"]), int(entry["y"])
        except ValueError:
            raise InputError(f"{path}:{number}: location {entry['x']} {entry['y']} is not in database units")
        if entry["instance"] in record:
            raise InputError(f"{path}:{number}: {entry['instance']} recorded twice")
        record[entry["instance"]] = entry
    if not record:
        raise InputError(f"{path} records no spare")
    return record


class Report:
    def __init__(self):
        self.findings = 0

    def fail(self, message):
        self.findings += 1
        print(f"FAIL {message}")

    def summary(self, before, message):
        if self.findings == before:
            print(f"PASS {message}")


def family(kind):
    return re.sub(r"\d+$", "", kind)


def center(component, macro, units):
    width, height = macro.width * units, macro.height * units
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


def check_record(record, macros, grid, report):
    before = report.findings
    groups = collections.defaultdict(set)
    outside = collections.Counter()
    for name, entry in sorted(record.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(1) + "_" + match.group(2) != entry["tile"] \
                or family(entry["kind"]) != match.group(3):
            report.fail(f"record: {name} is not named spare_<tile>_<kind><n> by its tile {entry['tile']} and kind "
                        f"{entry['kind']}")
            continue
        kind = match.group(3)
        if kind not in KINDS:
            report.fail(f"record: {name} of unknown kind {entry['kind']}")
            continue
        if kind != "lite":
            groups[entry["tile"]].add(kind + match.group(4))
        column, row = int(match.group(1)), int(match.group(2))
        if column >= grid[0] or row >= grid[1]:
            outside[entry["tile"]] += 1
        if entry["master"] not in macros:
            report.fail(f"record: {name} of unknown master {entry['master']}")
        elif not re.match(KINDS[kind][1], entry["master"]):
            report.fail(f"record: {name} is a {entry['master']}, not a {KINDS[kind][0]}")
        expected_clock = {"flop": "core_clk", "lite": "lite_clk"}.get(kind, "-")
        if entry["clock"] != expected_clock:
            report.fail(f"record: {name} on clock {entry['clock']}, not {expected_clock}")
        entry["orient"] = DATABASE_ORIENTS.get(entry["orient"], entry["orient"])
        if entry["orient"] not in ORIENTS:
            report.fail(f"record: {name} in orientation {entry['orient']}")
    for tile, count in sorted(outside.items()):
        report.fail(f"record: tile {tile} of {count} spares outside the grid of {grid[0]} x {grid[1]}")
    full = set().union(*groups.values()) if groups else set()
    for tile, members in sorted(groups.items()):
        if members != full:
            report.fail(f"record: group {tile} lacks {' '.join(sorted(full - members))}")
    if not any(family(member) == "tie" for member in full):
        report.fail("record: the groups have no tie-low")
    report.summary(before, f"record: {len(record)} spares in {len(groups)} groups")


def check_placement(design, record, report):
    before = report.findings
    for name, entry in sorted(record.items()):
        component = design.components.get(name)
        if component is None:
            report.fail(f"{name} missing from the DEF")
            continue
        if component.master != entry["master"]:
            report.fail(f"{name} resized: {component.master} in the DEF, {entry['master']} recorded")
        if (component.x, component.y) != (entry["x"], entry["y"]):
            report.fail(f"{name} moved: at ({component.x}, {component.y}) in the DEF, ({entry['x']}, {entry['y']}) "
                        f"recorded")
        if component.orient != entry["orient"]:
            report.fail(f"{name} turned: {component.orient} in the DEF, {entry['orient']} recorded")
        if component.status != "FIXED":
            report.fail(f"{name} is {component.status}, not FIXED")
    extra = sorted(name for name in design.components if name.startswith("spare_") and name not in record)
    for name in extra:
        report.fail(f"{name} in the DEF is not in the record")
    report.summary(before, f"{len(record)} spares present as recorded (master, place, orientation) and FIXED, "
                           f"no other spare_ instance")


def loads_of(design, macros, net):
    loads = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if design.ports.get(pin) == "OUTPUT":
                loads.append((inst, pin))
        elif macros[design.components[inst].master].pins.get(pin) in ("INPUT", "INOUT"):
            loads.append((inst, pin))
    return loads


def drivers_of(design, macros, net):
    drivers = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if design.ports.get(pin) in ("INPUT", "INOUT"):
                drivers.append((inst, pin))
        elif macros[design.components[inst].master].pins.get(pin) in ("OUTPUT", "INOUT"):
            drivers.append((inst, pin))
    return drivers


def check_connections(design, macros, record, report):
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in design.ports:
                    raise InputError(f"net {net} connects to port {pin}, which PINS doesn't hold")
            elif inst not in design.components:
                raise InputError(f"net {net} connects to {inst}, which COMPONENTS doesn't hold")
            elif pin not in macros[design.components[inst].master].pins:
                raise InputError(f"net {net} connects to {inst}/{pin}, a pin that "
                                 f"{design.components[inst].master} doesn't have")

    before = report.findings
    tied = 0
    for name, entry in sorted(record.items()):
        component = design.components.get(name)
        if component is None or family(entry["kind"]) != "tie":
            continue
        tie = f"spare_{entry['tile']}_tie"
        outputs = macros[component.master].outputs()
        if len(outputs) != 1:
            raise InputError(f"{component.master} has {len(outputs)} outputs")
        net = design.pin_net.get((name, outputs[0]))
        if net != tie:
            report.fail(f"{name} drives {net or 'no net'}, not {tie}")
        drivers = drivers_of(design, macros, tie)
        if drivers != [(name, outputs[0])]:
            others = [f"{inst}/{pin}" for inst, pin in drivers if inst != name]
            report.fail(f"{tie} is driven by {' '.join(others) or 'nothing'} beside {name}")
        strangers = [f"{inst}/{pin}" for inst, pin in loads_of(design, macros, tie)
                     if not inst.startswith(f"spare_{entry['tile']}_")]
        if strangers:
            report.fail(f"{tie} also loads {' '.join(strangers[:4])} outside its group")
    for name, entry in sorted(record.items()):
        component = design.components.get(name)
        kind = family(entry["kind"])
        if component is None or kind == "tie":
            continue
        tie = f"spare_{entry['tile']}_tie"
        macro = macros[component.master]
        pins = ["D"] if kind in FLOP_KINDS else macro.inputs()
        for pin in pins:
            net = design.pin_net.get((name, pin))
            if net != tie:
                report.fail(f"{name} input {pin} untied: on {net or 'no net'}, not {tie}")
            else:
                tied += 1
        if kind in GATE_KINDS:
            for pin in macro.outputs():
                net = design.pin_net.get((name, pin))
                loads = loads_of(design, macros, net) if net else []
                if loads:
                    report.fail(f"{name} output {pin} drives {net} ({len(loads)} loads)")
    report.summary(before, f"{tied} spare inputs on their groups' tie nets, each driven by its tie-low alone, "
                           f"gate outputs unloaded")


def clock_roots(design, macros, ports, sources, report):
    roots = {}
    for clock in ports:
        if design.ports.get(clock) != "INPUT":
            report.fail(f"clock {clock} has no input port {clock}")
            continue
        roots[("PIN", clock)] = clock
    for clock, pattern in sources:
        found = [name for name in design.components if fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            report.fail(f"clock {clock}: {len(found)} instances match {pattern}, not one")
            continue
        outputs = macros[design.components[found[0]].master].outputs()
        if len(outputs) != 1:
            report.fail(f"clock {clock}: source {found[0]} has {len(outputs)} outputs")
            continue
        roots[(found[0], outputs[0])] = clock
        print(f"clock {clock}: source {found[0]}/{outputs[0]} ({design.components[found[0]].master})")
    return roots


def trace_clock(design, macros, roots, net):
    """Root reached from a clock net through repeaters, or the reason none is."""
    hops = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = drivers_of(design, macros, net)
        if len(drivers) != 1:
            return None, hops, f"net {net} has {len(drivers)} drivers"
        driver = drivers[0]
        if driver in roots:
            return roots[driver], hops, None
        inst, pin = driver
        if inst == "PIN":
            return None, hops, f"port {pin}"
        master = design.components[inst].master
        inputs = macros[master].inputs()
        if not REPEATER.match(master) or len(inputs) != 1:
            gate = "clock gate " if master.startswith("ICG") else ""
            return None, hops, f"{gate}{inst} ({master})"
        net = design.pin_net.get((inst, inputs[0]))
        if net is None:
            return None, hops, f"{inst} ({master}) with its input unconnected"
        hops += 1
    return None, hops, f"a loop through net {net}"


def check_clocks(design, macros, record, roots, report):
    before = report.findings
    depth = collections.defaultdict(list)
    for name, entry in sorted(record.items()):
        component = design.components.get(name)
        if component is None or family(entry["kind"]) not in FLOP_KINDS:
            continue
        pin = macros[component.master].clock_pin()
        if pin is None:
            report.fail(f"{name}: {component.master} has no single clock pin")
            continue
        net = design.pin_net.get((name, pin))
        if net is None:
            report.fail(f"{name} {pin} off the tree: unconnected")
            continue
        root, hops, reason = trace_clock(design, macros, roots, net)
        if root is None:
            report.fail(f"{name} {pin} off the {entry['clock']} tree: reaches {reason} after {hops} repeaters")
        elif root != entry["clock"]:
            report.fail(f"{name} {pin} on {root}, not {entry['clock']}")
        else:
            depth[root].append(hops)
    for clock, hops in sorted(depth.items()):
        print(f"clock {clock}: {len(hops)} spare flops, {min(hops)} to {max(hops)} repeaters from the root")
    report.summary(before, "every spare flop on its clock's tree through buffers and inverters alone")


def pair_key(pattern, name):
    tail = re.split(r"[*?\]]", pattern)[-1]
    return name[:len(name) - len(tail)] if tail and name.endswith(tail) else None


def check_revision(design, macros, low_pattern, high_pattern, bits, sites, report):
    before = report.findings
    steps = [step for _, _, step in design.rows if step > 0]
    if not steps:
        raise InputError("no ROW gives a site step")
    site = min(steps)
    heights = sorted({y for _, y, _ in design.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    lows = sorted(name for name in design.components if fnmatch.fnmatchcase(name, low_pattern))
    highs = sorted(name for name in design.components if fnmatch.fnmatchcase(name, high_pattern))
    print(f"revision pairs: {len(lows)} tie-low ({low_pattern}), {len(highs)} tie-high ({high_pattern})")
    if len(lows) != bits:
        report.fail(f"revision: {len(lows)} tie-lows match {low_pattern}, not {bits}")
    if len(highs) != bits:
        report.fail(f"revision: {len(highs)} tie-highs match {high_pattern}, not {bits}")
    high_by_key = {pair_key(high_pattern, name): name for name in highs}
    for low in lows:
        component = design.components[low]
        macro = macros[component.master]
        if component.status != "FIXED":
            report.fail(f"revision: {low} is {component.status}, not FIXED")
        outputs = macro.outputs()
        net = design.pin_net.get((low, outputs[0])) if len(outputs) == 1 else None
        loads = loads_of(design, macros, net) if net else []
        if not loads:
            report.fail(f"revision: {low} drives no load")
        elif drivers_of(design, macros, net) != [(low, outputs[0])]:
            report.fail(f"revision: {net} of {low} has other drivers")
        high = high_by_key.get(pair_key(low_pattern, low))
        if high is None:
            report.fail(f"revision: no tie-high named as the pair of {low}")
            continue
        partner = design.components[high]
        partner_macro = macros[partner.master]
        if partner.status != "FIXED":
            report.fail(f"revision: {high} is {partner.status}, not FIXED")
        high_outputs = partner_macro.outputs()
        high_net = design.pin_net.get((high, high_outputs[0])) if len(high_outputs) == 1 else None
        if high_net and loads_of(design, macros, high_net):
            report.fail(f"revision: {high} drives {high_net}")
        rows_apart = abs(partner.y - component.y) / row_height if row_height else 0
        low_right = component.x + (macro.width * design.units)
        high_right = partner.x + (partner_macro.width * design.units)
        gap = max(0, max(component.x, partner.x) - min(low_right, high_right)) / site
        far = rows_apart > 1 or gap > sites
        line = (f"{low}: net {net or '-'} with {len(loads)} loads, tie-high {gap:.0f} sites and "
                f"{rows_apart:.0f} rows away")
        if far:
            distance = (abs(partner.x - component.x) + abs(partner.y - component.y)) / design.units
            report.fail(f"revision: tie-high {high} {distance:.2f} um from its tie-low ({gap:.0f} sites, "
                        f"{rows_apart:.0f} rows), over {sites} sites")
        else:
            print(f"revision {line}")
    report.summary(before, f"revision: {len(lows)} pairs FIXED, each tie-low loaded and its tie-high unloaded "
                           f"within {sites} sites and a row")


def nearest_reach(cells, spares, bucket):
    """Largest distance from a cell to its nearest spare, and that cell.

    Each cell first tries the spare nearest to its bucket's center; it can't
    raise the maximum when that spare is already within it, so the full scan
    runs only for the few cells that can."""
    hints = {}
    worst, worst_index = -1.0, None
    for index, (x, y) in enumerate(cells):
        key = (int(x // bucket), int(y // bucket))
        hint = hints.get(key)
        if hint is None:
            middle_x, middle_y = (key[0] + 0.5) * bucket, (key[1] + 0.5) * bucket
            hint = min(spares, key=lambda spare: abs(spare[0] - middle_x) + abs(spare[1] - middle_y))
            hints[key] = hint
        if abs(hint[0] - x) + abs(hint[1] - y) <= worst:
            continue
        distance = min(abs(spare[0] - x) + abs(spare[1] - y) for spare in spares)
        if distance > worst:
            worst, worst_index = distance, index
    return worst, worst_index


def reach(design, macros, record, bar, report):
    units = design.units
    names, cells = [], []
    for name, component in design.components.items():
        if name.startswith("spare_") or component.status not in ("PLACED", "FIXED"):
            continue
        macro = macros[component.master]
        if not macro.cls.startswith("CORE") or macro.cls in ("CORE SPACER", "CORE WELLTAP"):
            continue
        names.append(name)
        cells.append(center(component, macro, units))
    if not cells:
        report.fail("reach: no standard cell placed")
        return
    before = report.findings
    print(f"reach from {len(cells)} standard cells (centers, routed distance)")
    print(f"  {'kind':<10}{'spares':>7}{'reach um':>10}  farthest cell")
    over = []
    for kind in REACH_KINDS:
        spares = []
        for name, entry in record.items():
            component = design.components.get(name)
            if family(entry["kind"]) == kind and component is not None:
                spares.append(center(component, macros[component.master], units))
        label = KINDS[kind][0]
        if not spares:
            over.append(f"reach: no {label} spare placed")
            continue
        worst, index = nearest_reach(cells, spares, 10.0 * units)
        distance = worst / units
        x, y = cells[index]
        print(f"  {label:<10}{len(spares):>7}{distance:>10.2f}  {names[index]} at ({x / units:.2f}, {y / units:.2f})")
        if bar is not None and distance > bar:
            over.append(f"reach of {label} {distance:.2f} um over {bar:.2f} um, at {names[index]}")
    for message in over:
        report.fail(message)
    if bar is not None:
        report.summary(before, f"reach within {bar:.2f} um for every kind")


def tables(design, record, grid):
    kinds = collections.OrderedDict()
    order = list(KINDS)
    for name, entry in sorted(record.items()):
        key = (family(entry["kind"]), entry["master"], entry["clock"])
        counts = kinds.setdefault(key, [0, 0])
        counts[0] += 1
        counts[1] += name in design.components
    kinds = sorted(kinds.items(), key=lambda item: order.index(item[0][0]) if item[0][0] in order else len(order))
    print(f"  {'kind':<6}{'master':<24}{'clock':<10}{'recorded':>9}{'in DEF':>8}")
    for (kind, master, clock), (recorded, present) in kinds:
        print(f"  {kind:<6}{master:<24}{clock:<10}{recorded:>9}{present:>8}")
    print(f"  {'total':<40}{len(record):>9}{sum(name in design.components for name in record):>8}")

    clocks = collections.Counter(entry["clock"] for entry in record.values() if entry["clock"] != "-")
    print("spare flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())))

    tiles = collections.Counter(entry["tile"] for entry in record.values())
    columns = sorted({tile.split("_")[0] for tile in tiles} | {f"{column:02d}" for column in range(grid[0])})
    rows = sorted({tile.split("_")[1] for tile in tiles} | {f"{row:02d}" for row in range(grid[1])}, reverse=True)
    print(f"spares by tile ({len(tiles)} groups; columns west to east, rows north to south)")
    print("  row " + "".join(f"{column:>4}" for column in columns))
    for row in rows:
        print(f"  {row:<4}" + "".join(f"{tiles.get(f'{column}_{row}', '-'):>4}" for column in columns))


def main():
    parser = argparse.ArgumentParser(description="spare cells and revision pairs of a DEF against the record")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("record", metavar="SPARES_TSV")
    parser.add_argument("--lef", action="append", required=True, help="kit and macro LEF, repeated")
    parser.add_argument("--clock-port", action="append", default=[], metavar="CLOCK",
                        help="clock whose root is the input port of its name")
    parser.add_argument("--clock-source", action="append", default=[], metavar="CLOCK=PATTERN",
                        help="clock whose root is the output of the one instance matching PATTERN")
    parser.add_argument("--revision-low", required=True, metavar="PATTERN")
    parser.add_argument("--revision-high", required=True, metavar="PATTERN")
    parser.add_argument("--revision-bits", type=int, default=4)
    parser.add_argument("--pair-sites", type=int, default=4)
    parser.add_argument("--grid", required=True, help="tile columns x rows, as 11x9")
    parser.add_argument("--reach-um", type=float)
    args = parser.parse_args()

    sources = []
    for item in args.clock_source:
        clock, _, pattern = item.partition("=")
        if not pattern:
            parser.error(f"--clock-source {item} is not CLOCK=PATTERN")
        sources.append((clock, pattern))
    if not re.fullmatch(r"\d+x\d+", args.grid):
        parser.error(f"--grid {args.grid} is not COLUMNSxROWS")
    grid = tuple(int(value) for value in args.grid.split("x"))
    report = Report()
    try:
        macros = read_lefs(args.lef)
        record = read_record(args.record)
        design = read_def(args.def_file, macros)
        print(f"spares of {args.def_file} against {args.record}")
        check_record(record, macros, grid, report)
        tables(design, record, grid)
        check_placement(design, record, report)
        check_connections(design, macros, record, report)
        roots = clock_roots(design, macros, args.clock_port, sources, report)
        clocks = {entry["clock"] for entry in record.values() if entry["clock"] != "-"}
        for clock in sorted(clocks - set(roots.values())):
            report.fail(f"clock {clock} of the record has no root")
        check_clocks(design, macros, record, roots, report)
        check_revision(design, macros, args.revision_low, args.revision_high, args.revision_bits,
                       args.pair_sites, report)
        reach(design, macros, record, args.reach_um, report)
    except InputError as error:
        print(f"FAIL {error}")
        print("SPARES FAIL")
        return 2
    if report.findings:
        print(f"SPARES FAIL ({report.findings} findings)")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
