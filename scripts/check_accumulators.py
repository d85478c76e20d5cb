#!/usr/bin/env python3
"""Checks in a gate netlist that every accumulator bit of bse_accum is one register that closes on itself."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

ACCUMULATOR = r"u_accum\.gen_beam\[(\d+)\]\.gen_port\[(\d+)\]\.gen_part\[(\d+)\]\.acc_q\[(\d+)\]"
BEAMS, PARTS, WIDTH = 16, 2, 20
TEST_PINS = {"SI", "SE"}


def read_liberty(paths):
    """{cell: (sequential, {pin: direction}, clock pins)}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins, clocks = {}, set()
            heads = list(re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for index, head in enumerate(heads):
                stop = heads[index + 1].start() if index + 1 < len(heads) else len(body)
                group = body[head.end():stop]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
                if direction:
                    pins[head.group(1)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*true", group):
                    clocks.add(head.group(1))
            cells.setdefault(match.group(1), (bool(clocks), pins, clocks))
    return cells


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """[(cell, instance, {pin: [nets]})] and the assigns of the top module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise SystemExit(f"check_accumulators: no module {top} in {path}")
    body = found.group(1).partition(";")[2]
    instances, assigns = [], []
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|logic|module)\b", statement):
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            assigns.append((left.strip(), right.strip()))
            continue
        head = re.match(rf"({name})\s+(?:#\s*\(.*?\)\s*)?({name})\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise SystemExit(f"check_accumulators: cannot read '{statement[:80]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*(?:,|$))", head.group(3), re.S):
            parts = net.strip("{} \n").split(",") if net.startswith("{") else [net]
            pins[pin] = [unescape(part.strip()) for part in parts if part.strip()]
        instances.append((head.group(1), unescape(head.group(2)), pins))
    return instances, assigns


def build_graph(instances, assigns, cells):
    """Edges from each instance to the instances that read its outputs, through data pins only."""
    drivers, readers = {}, collections.defaultdict(list)
    kinds = {}
    for cell, instance, pins in instances:
        if cell not in cells:
            raise SystemExit(f"check_accumulators: no Liberty for {cell} ({instance})")
        sequential, directions, clocks = cells[cell]
        kinds[instance] = (cell, sequential)
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise SystemExit(f"check_accumulators: {cell} has no pin {pin} ({instance})")
            for net in nets:
                if direction == "output":
                    drivers[net] = instance
                elif pin not in clocks and not (sequential and pin in TEST_PINS):
                    readers[net].append((instance, pin))
    for left, right in assigns:
        drivers.setdefault(unescape(left), ("assign", unescape(right)))
    edges = collections.defaultdict(set)
    for net, loads in readers.items():
        source = drivers.get(net)
        while isinstance(source, tuple):
            source = drivers.get(source[1])
        if source is not None:
            for instance, _ in loads:
                edges[source].add(instance)
    return kinds, edges


def components(nodes, edges):
    """Strongly connected components, by Tarjan's method without recursion."""
    index, low, stack, on_stack, result = {}, {}, [], set(), {}
    counter = 0
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(sorted(edges.get(root, ()))))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(sorted(edges.get(successor, ())))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                members = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    members.append(member)
                    if member == node:
                        break
                for member in members:
                    result[member] = members
    return result


def closes_through_logic(register, kinds, edges):
    """Whether the register's output comes back to its data pin through logic cells alone."""
    seen, queue = set(), collections.deque(edges.get(register, ()))
    while queue:
        instance = queue.popleft()
        if instance == register:
            return True
        if instance in seen or kinds[instance][1]:
            continue
        seen.add(instance)
        queue.extend(edges.get(instance, ()))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--ports", type=int, default=2)
    parser.add_argument("--top", default="meerane_bse")
    parser.add_argument("--scope", default="", help="instance prefix of the block under the top, such as u_bse.")
    parser.add_argument("--liberty", nargs="*", help="Liberty files; default: the kit's slow corner and the SRAM macros")
    options = parser.parse_args()

    libraries = options.liberty or sorted(
        glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*"))
        + glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram*.lib")))
    if not libraries:
        raise SystemExit("check_accumulators: no Liberty files found (is FLOW_HOME set?)")
    cells = read_liberty(libraries)
    instances, assigns = read_netlist(options.netlist, options.top)
    accumulator = re.compile("^" + re.escape(options.scope) + ACCUMULATOR)
    kinds, edges = build_graph(instances, assigns, cells)

    # one register per bit
    faults = []
    bits = collections.defaultdict(list)
    for instance, (cell, sequential) in kinds.items():
        match = accumulator.match(instance)
        if match:
            beam, port, part, bit = map(int, match.groups())
            if not sequential:
                faults.append(f"{instance} is a {cell}, not a register")
                continue
            bits[port, beam, part, bit].append(instance)
    wanted = {(port, beam, part, bit) for port in range(options.ports) for beam in range(BEAMS)
              for part in range(PARTS) for bit in range(WIDTH)}
    for key in sorted(wanted - bits.keys()):
        faults.append("no register for port %d beam %d part %d bit %d" % key)
    for key in sorted(bits.keys() - wanted):
        faults.append("register %s lies outside PORTS = %d" % (bits[key][0], options.ports))
    for key in sorted(key for key in bits if len(bits[key]) > 1):
        faults.append("%d registers for port %d beam %d part %d bit %d: %s" % (len(bits[key]), *key, ", ".join(bits[key])))

    # copies that load the same data
    data_of, loaded = {}, collections.defaultdict(set)
    for cell, instance, pins in instances:
        if kinds[instance][1] and "D" in pins:
            data_of[instance] = tuple(pins["D"])
            loaded[data_of[instance]].add(instance)
    for key, names in sorted(bits.items()):
        others = sorted(loaded[data_of[names[0]]] - set(names)) if names[0] in data_of else []
        if others:
            faults.append(f"{names[0]} loads the same data as {len(others)} other registers, such as {others[0]}")

    # feedback through logic alone, with no other register in the loop
    registers = [names[0] for key, names in sorted(bits.items()) if key in wanted and len(names) == 1]
    word_of = {names[0]: key[:3] for key, names in bits.items()}
    loops = components(sorted(kinds), edges)
    open_bits = 0
    for register in registers:
        if not closes_through_logic(register, kinds, edges):
            open_bits += 1
            faults.append(f"{register} does not reach its own data pin through logic alone")
        strangers = sorted(member for member in loops[register]
                           if kinds[member][1] and word_of.get(member) != word_of[register])
        if strangers:
            faults.append(f"{register} shares its feedback loop with {len(strangers)} other registers, such as {strangers[0]}")

    words = len({key[:3] for key in bits})
    print(f"netlist          {options.netlist}")
    print(f"accumulator bits {len(wanted)} expected ({options.ports} ports x {BEAMS} beams x {PARTS} parts x {WIDTH} bits)")
    print(f"registers found  {sum(len(names) for names in bits.values())} in {words} words")
    print(f"closed loops     {len(registers) - open_bits} of {len(registers)} through logic alone")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... and {len(faults) - 40} more")
    print("ACCUMULATORS PASS" if not faults else f"ACCUMULATORS FAIL ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
