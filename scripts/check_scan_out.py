#!/usr/bin/env python3
"""Check that every scan_out port is driven only through repeaters from its chain's last flip-flop."""

import argparse
import re
import sys
from collections import deque

SCAN_FLOP = re.compile(r"SDFH")
REPEATER = re.compile(r"(BUF|INV)")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.))", re.S)


class NetlistError(Exception):
    pass


def read_directions(paths):
    """Pin directions of every macro in the LEF files, as {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error.strerror}")
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1).upper()
    if not directions:
        raise NetlistError("no macros in the LEF files")
    return directions


def tokens(text):
    """Tokens of a netlist with the line each begins on, comments left out."""
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        line += text.count("\n", position, match.start(match.lastindex))
        escaped, name, number, other = match.groups()
        if escaped:
            result.append(("name", escaped[1:], line))
        elif name:
            result.append(("name", name, line))
        elif number:
            result.append(("number", number, line))
        elif not other.isspace():
            result.append(("symbol", other, line))
        line += text.count("\n", match.start(match.lastindex), match.end())
        position = match.end()
    return result


class Netlist:
    """One flat module: its ports, instances, and the pins on each net."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.masters = {}
        self.connections = {}
        self.lines = {}
        self.drivers = {}
        self.loads = {}
        self.unparsed = []
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error.strerror}")
        self.items = tokens(text)
        self.index = 0
        self.parse()

    # token stream
    def peek(self, ahead=0):
        index = self.index + ahead
        return self.items[index] if index < len(self.items) else ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise SyntaxError(f"expected {value or kind}, found '{item[1]}'")
        self.index += 1
        return item

    def skip_statement(self, line):
        """Records the statement that begins on a line as unparsed and moves past its semicolon."""
        self.unparsed.append(line)
        while self.peek()[0] != "end" and self.peek()[1] != ";":
            self.index += 1
        if self.peek()[0] != "end":
            self.index += 1

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            line = self.peek()[2]
            try:
                keyword = self.peek()[1] if self.peek()[0] == "name" else ""
                if keyword == "module":
                    modules += 1
                    self.module_header()
                elif keyword == "endmodule":
                    self.index += 1
                elif keyword in ("input", "output", "inout", "wire"):
                    self.declaration()
                elif keyword == "assign":
                    self.assignment()
                elif self.peek()[0] == "name" and self.peek(1)[0] == "name":
                    self.instance()
                else:
                    raise SyntaxError("not a statement")
            except SyntaxError:
                self.skip_statement(line)
        if modules != 1:
            raise NetlistError(f"{self.path} holds {modules} modules, not one flat module")

    def module_header(self):
        self.take("name", "module")
        self.take("name")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                self.take("name")
                self.separator(")")
            self.take("symbol", ")")
        self.take("symbol", ";")

    def declaration(self):
        keyword = self.take("name")[1]
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number")[1])
            self.take("symbol", ":")
            low = int(self.take("number")[1])
            self.take("symbol", "]")
            width = (high, low)
        while True:
            name = self.take("name")[1]
            if keyword != "wire":
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in
                                                     range(min(width), max(width) + 1)]
                for bit in bits:
                    self.ports[bit] = keyword.upper()
                    # an input port drives its net, an output port loads it
                    if keyword == "input":
                        self.drivers.setdefault(bit, []).append(("port", bit))
                    else:
                        self.loads.setdefault(bit, []).append(("port", bit))
                if width is not None:
                    self.ports[name] = width
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("symbol", ";")

    def separator(self, closing):
        """A comma, unless the list closes here."""
        if self.peek()[1] != closing:
            self.take("symbol", ",")

    def reference(self):
        """One net, a constant (None) or a concatenation (a list) in a connection."""
        if self.peek()[1] == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.reference())
                if self.peek()[1] != ",":
                    break
                self.take()
            self.take("symbol", "}")
            return parts
        if self.peek()[0] == "number":
            self.take()
            return None
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.take()
            bit = self.take("number")[1]
            self.take("symbol", "]")
            return f"{name}[{bit}]"
        return name

    def assignment(self):
        # assignments are not traced through, so they count as unparsed
        raise SyntaxError("assignment")

    def instance(self):
        master = self.take("name")[1]
        line = self.peek()[2]
        name = self.take("name")[1]
        self.take("symbol", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            net = self.reference() if self.peek()[1] != ")" else None
            self.take("symbol", ")")
            if isinstance(net, list):
                # a bus pin, most significant bit first
                for offset, part in enumerate(net):
                    if part is not None:
                        pins[f"{pin}[{len(net) - 1 - offset}]"] = part
            elif net is not None:
                pins[pin] = net
            self.separator(")")
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in self.masters:
            raise NetlistError(f"instance {name} is defined twice (line {line})")
        if master not in self.directions:
            raise NetlistError(f"no LEF macro for {master} of {name} (line {line})")
        self.masters[name] = master
        self.connections[name] = pins
        self.lines[name] = line
        for pin, net in pins.items():
            direction = self.directions[master].get(pin)
            if direction == "OUTPUT":
                self.drivers.setdefault(net, []).append((name, pin))
            elif direction == "INPUT":
                self.loads.setdefault(net, []).append((name, pin))
            else:
                raise NetlistError(f"pin {pin} of {name} ({master}) is {direction or 'not'} in the LEF (line {line})")

    # structure
    def is_scan_flop(self, name):
        return bool(SCAN_FLOP.match(self.masters.get(name, "")))

    def is_repeater(self, name):
        return bool(REPEATER.match(self.masters.get(name, "")))

    def repeater_ends(self, name):
        """Input and output net of a repeater, with one of each."""
        pins = self.connections[name]
        directions = self.directions[self.masters[name]]
        inputs = [net for pin, net in pins.items() if directions.get(pin) == "INPUT"]
        outputs = [net for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None, None
        return inputs[0], outputs[0]

    def reach(self, net):
        """Scan inputs and scan_out ports that a net reaches through repeaters."""
        flops, ports = [], []
        queue = deque([net])
        seen = {net}
        while queue:
            net = queue.popleft()
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        ports.append(pin)
                elif pin == "SI" and self.is_scan_flop(name):
                    flops.append(name)
                elif self.is_repeater(name):
                    source, target = self.repeater_ends(name)
                    if source == net and target not in seen:
                        seen.add(target)
                        queue.append(target)
        return flops, ports


def trace_chain(netlist, chain):
    """Flip-flops of a chain in order, whether the trace ran to a flop with no successor, and any fault."""
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    order = []
    seen = set()
    net = port_in
    while True:
        flops, ports = netlist.reach(net)
        if not flops:
            if ports == [port_out]:
                return order, True, None
            ends = ", ".join(ports) if ports else "neither a scan input nor a scan_out port"
            return order, not ports, f"the chain stops after {len(order)} flops at {ends}"
        if len(flops) > 1 or ports:
            return order, False, f"the chain forks after {len(order)} flops to {', '.join(flops + ports)}"
        flop = flops[0]
        if flop in seen:
            return order, False, f"the chain meets {flop} a second time"
        seen.add(flop)
        order.append(flop)
        net = netlist.connections[flop].get("QN")
        if net is None:
            return order, True, f"{flop} has no QN net after {len(order)} flops"


def drive_path(netlist, port):
    """Walks back from an output port through repeaters: the flop reached, the repeaters, and a fault."""
    repeaters = []
    net = port
    seen = set()
    while True:
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            found = ", ".join(f"{name}/{pin}" for name, pin in drivers) or "nothing"
            return None, repeaters, f"net {net} is driven by {found}"
        name, pin = drivers[0]
        if name == "port":
            return None, repeaters, f"net {net} comes straight from input port {pin}"
        if netlist.is_scan_flop(name) and pin == "QN":
            return name, repeaters, None
        if not netlist.is_repeater(name):
            return None, repeaters, f"{port} is driven through {name} ({netlist.masters[name]}), not a repeater"
        source, target = netlist.repeater_ends(name)
        if source is None or name in seen:
            return None, repeaters, f"repeater {name} has no single input"
        seen.add(name)
        repeaters.append(name)
        net = source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the pin directions of every master")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, read_directions(args.lef))
    except NetlistError as error:
        print(f"FAIL {error}")
        print("SCAN OUT FAIL")
        return 1

    scan_flops = [name for name in netlist.masters if netlist.is_scan_flop(name)]
    print(f"{args.netlist}: {len(netlist.masters)} instances, {len(scan_flops)} scan flops")
    failures = 0
    if netlist.unparsed:
        shown = ", ".join(str(line) for line in netlist.unparsed[:5])
        print(f"FAIL statements not understood: {len(netlist.unparsed)}, beginning on line {shown}")
        failures += 1
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port)
        if not isinstance(width, tuple) or abs(width[0] - width[1]) + 1 != args.chains:
            print(f"FAIL port {port} is {'missing' if width is None else 'not ' + str(args.chains) + ' bits wide'}")
            failures += 1

    on_chains = set()
    for chain in range(args.chains):
        port = f"scan_out[{chain}]"
        order, ended, fault = trace_chain(netlist, chain)
        on_chains.update(order)
        last = order[-1] if order and ended else None
        flop, repeaters, path_fault = drive_path(netlist, port)
        count = f"{len(repeaters)} repeater{'' if len(repeaters) == 1 else 's'}"

        # The last flop is known only where the trace ran to its end.
        if path_fault is None and ended and flop != last:
            path_fault = f"{port} is driven from {flop}, not from the chain's last flop"
        elif path_fault is None and fault:
            path_fault = f"{port} is driven through {count} from {flop}"
        if fault is None and path_fault is None:
            print(f"chain {chain}: {len(order)} flops, last flop {last}, {count} to {port}, PASS")
        else:
            findings = "; ".join(finding for finding in (fault, path_fault) if finding)
            print(f"chain {chain}: {len(order)} flops traced, FAIL {findings}")
            failures += 1

    spares = sum(name.startswith("spare_") for name in on_chains)
    print(f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains, {spares} of them spares")
    print("SCAN OUT PASS" if failures == 0 else "SCAN OUT FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
