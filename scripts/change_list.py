#!/usr/bin/env python3
"""Change list of a metal revision: the revision's gates assigned to spares.

Usage: change_list.py --gates GATES.txt --def START.def --record SPARES.tsv --out CHANGES.tsv

Each gate of the gate file goes to the nearest free spare of its kind in the
start layout. A gate's place is first estimated from the start cells that
share its nets, then refined from its neighbours' estimates, and the gates are
assigned in the order of the file. Moves to free spares and swaps of like
gates then follow while they shorten the change's nets. The output has a row for each pin whose
net changes. Exit 1 on a finding, 2 when an input can't be read.
"""

import argparse
import collections
import re
import sys

# pins of the spare cells, inputs first
PINS = {
    "inv": (["A"], "Y"),
    "buf": (["A"], "Y"),
    "nand": (["A", "B"], "Y"),
    "nor": (["A", "B"], "Y"),
    "aoi": (["A1", "A2", "B1", "B2"], "Y"),
    "oai": (["A1", "A2", "B1", "B2"], "Y"),
    "xor": (["A", "B"], "Y"),
    "xnor": (["A", "B"], "Y"),
}
FLOP_KINDS = ("flop", "lite")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REFINE_PASSES = 4


class InputError(Exception):
    pass


def read_def(path):
    cells = {}
    pin_nets = {}
    net_pins = collections.defaultdict(list)
    units = None
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                statement.append(text)
                if text.endswith(";"):
                    whole = " ".join(statement)
                    statement = []
                    if not whole.startswith("- "):
                        continue
                    name = whole.split()[1]
                    head = whole.split("+", 1)[0]
                    for instance, pin in CONNECTION.findall(head):
                        if instance == "PIN":
                            continue
                        pin_nets[(instance, pin)] = name
                        net_pins[name].append(instance)
    if units is None or not cells or not pin_nets:
        raise InputError(f"{path}: no units, components or nets")
    return units, cells, pin_nets, net_pins


def read_record(path):
    spares = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "kind", "master", "clock", "tile"]:
            raise InputError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            spares.append(dict(zip(header, fields)))
    return spares


def read_gates(path):
    gates = []
    pins = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "gate":
                name, kind, output = words[1:4]
                inputs = dict(word.split("=", 1) for word in words[4:])
                if kind not in PINS or sorted(inputs) != sorted(PINS[kind][0]):
                    raise ValueError(f"kind {kind} with inputs {sorted(inputs)}")
                gates.append({"name": name, "kind": kind, "output": output, "inputs": inputs})
            elif words[0] == "flop":
                name, kind = words[1:3]
                inputs = dict(word.split("=", 1) for word in words[3:])
                if kind not in FLOP_KINDS or not inputs:
                    raise ValueError(f"flop kind {kind} with pins {sorted(inputs)}")
                gates.append({"name": name, "kind": kind, "output": None, "inputs": inputs})
            elif words[0] == "pin" and len(words) == 4:
                pins.append(tuple(words[1:4]))
            else:
                raise ValueError("unknown statement")
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}: {line}")
    return gates, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gates", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, cells, pin_nets, net_pins = read_def(args.def_path)
        spares = read_record(args.record)
        gates, pin_moves = read_gates(args.gates)
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    findings = []
    by_name = {gate["name"]: gate for gate in gates}
    if len(by_name) != len(gates):
        findings.append("a gate name is used twice")

    # spares of each kind that are free in the start: inputs on the tie net
    free = collections.defaultdict(list)
    for spare in spares:
        name = spare["instance"]
        if name not in cells:
            findings.append(f"{name} of the record is not in {args.def_path}")
            continue
        tie = f"spare_{spare['tile']}_tie"
        if spare["kind"] in PINS:
            inputs, output = PINS[spare["kind"]]
            if any(pin_nets.get((name, pin)) != tie for pin in inputs) or (name, output) in pin_nets:
                continue
        elif spare["kind"] in FLOP_KINDS:
            if pin_nets.get((name, "D")) != tie:
                continue
        else:
            continue
        free[spare["kind"]].append(spare)

    # a net of the form NAME.QN is the output net of gate NAME's flip-flop,
    # known once the flip-flop is assigned
    def driven_by_gate(net):
        for gate in gates:
            if gate["output"] == net:
                return gate["name"]
        return None

    def neighbours(gate):
        nets = list(gate["inputs"].values())
        if gate["output"]:
            nets.append(gate["output"])
        else:
            nets.append(f"{gate['name']}.QN")
        found = []
        for net in nets:
            if net.endswith(".QN"):
                found.append(("gate", net[:-3]))
            elif net in net_pins:
                found.extend(("cell", instance) for instance in net_pins[net])
            else:
                source = driven_by_gate(net)
                if source:
                    found.append(("gate", source))
            for other in gates:
                if other is gate:
                    continue
                for value in other["inputs"].values():
                    if value == net or (value.endswith(".QN") and value[:-3] == gate["name"] and net.endswith(".QN")):
                        found.append(("gate", other["name"]))
            for instance, _, target in pin_moves:
                if target == net and instance in cells:
                    found.append(("cell", instance))
        return found

    # estimated places: start cells only, then refined from the neighbours
    touched = [instance for instance, _, _ in pin_moves if instance in cells]
    for gate in gates:
        touched.extend(name for kind, name in neighbours(gate) if kind == "cell" and name in cells)
    if not touched:
        print("ERROR no start cell is touched by the change")
        return 2
    centre = (sum(cells[name][1] for name in touched) / len(touched),
              sum(cells[name][2] for name in touched) / len(touched))
    place = {}
    for gate in gates:
        points = [cells[name][1:] for kind, name in neighbours(gate) if kind == "cell" and name in cells]
        place[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else centre
    for _ in range(REFINE_PASSES):
        for gate in gates:
            points = []
            for kind, name in neighbours(gate):
                if kind == "cell" and name in cells:
                    points.append(cells[name][1:])
                elif kind == "gate" and name in place:
                    points.append(place[name])
            if points:
                place[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # nearest free spare of each gate's kind, in the order of the file
    assigned = {}
    for gate in gates:
        candidates = free[gate["kind"]]
        if not candidates:
            findings.append(f"no free {gate['kind']} spare left for {gate['name']}")
            continue
        x, y = place[gate["name"]]
        best = min(candidates, key=lambda spare: (abs(int(spare["x"]) - x) + abs(int(spare["y"]) - y),
                                                 spare["instance"]))
        candidates.remove(best)
        assigned[gate["name"]] = best

    # Improve by moves to free spares and swaps of like gates while the half
    # perimeter of the change's nets falls, so that a gate does not end up in
    # a far group because a nearer one was taken first.
    def gate_nets(gate):
        nets = list(gate["inputs"].values())
        nets.append(gate["output"] if gate["output"] else f"{gate['name']}.QN")
        return nets

    members = collections.defaultdict(set)
    for gate in gates:
        for net in gate_nets(gate):
            members[net].add(gate["name"])
    for instance, _, net in pin_moves:
        if instance in cells:
            members[net].add(instance)

    def net_length(net):
        points = []
        for name in members[net]:
            if name in assigned:
                points.append((int(assigned[name]["x"]), int(assigned[name]["y"])))
            elif name in cells:
                points.append(cells[name][1:])
        if net in net_pins:
            points.extend(cells[name][1:] for name in net_pins[net] if name in cells)
        if len(points) < 2:
            return 0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def gate_cost(names):
        nets = set()
        for name in names:
            nets.update(gate_nets(by_name[name]))
        return sum(net_length(net) for net in nets)

    improved = True
    while improved:
        improved = False
        for gate in gates:
            name = gate["name"]
            if name not in assigned:
                continue
            for spare in sorted(free[gate["kind"]], key=lambda item: item["instance"]):
                before = gate_cost([name])
                current = assigned[name]
                assigned[name] = spare
                if gate_cost([name]) < before:
                    free[gate["kind"]].remove(spare)
                    free[gate["kind"]].append(current)
                    improved = True
                else:
                    assigned[name] = current
            for other in gates:
                if other is gate or other["kind"] != gate["kind"] or other["name"] not in assigned:
                    continue
                pair = [name, other["name"]]
                before = gate_cost(pair)
                assigned[name], assigned[other["name"]] = assigned[other["name"]], assigned[name]
                if gate_cost(pair) < before:
                    improved = True
                else:
                    assigned[name], assigned[other["name"]] = assigned[other["name"]], assigned[name]

    def resolve(net):
        if net.endswith(".QN"):
            flop = assigned.get(net[:-3])
            if flop is None:
                findings.append(f"{net}: no such flip-flop")
                return net
            return pin_nets.get((flop["instance"], "QN"), "-")
        return net

    rows = []
    for gate in gates:
        spare = assigned.get(gate["name"])
        if spare is None:
            continue
        name = spare["instance"]
        master = cells[name][0]
        for pin, net in gate["inputs"].items():
            rows.append((name, master, pin, pin_nets.get((name, pin), "-"), resolve(net), spare["tile"], gate["name"]))
        if gate["output"]:
            output = PINS[gate["kind"]][1]
            if gate["output"] in net_pins:
                findings.append(f"{gate['name']}: output net {gate['output']} already exists")
            rows.append((name, master, output, pin_nets.get((name, output), "-"), gate["output"], spare["tile"],
                         gate["name"]))
    for instance, pin, net in pin_moves:
        if instance not in cells:
            findings.append(f"pin {instance}/{pin}: no such instance")
            continue
        rows.append((instance, cells[instance][0], pin, pin_nets.get((instance, pin), "-"), net, "-", "start cell"))

    # every new net needs a driver and a load
    drivers = collections.Counter()
    loads = collections.Counter()
    for name, master, pin, start_net, net, tile, gate in rows:
        if net == "-":
            continue
        if pin in ("Y", "QN", "H", "L"):
            drivers[net] += 1
        else:
            loads[net] += 1
    for net in set(drivers) | set(loads):
        if net in net_pins:
            continue
        if drivers[net] != 1 or loads[net] < 1:
            findings.append(f"new net {net}: {drivers[net]} drivers and {loads[net]} loads")

    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        return 1

    nets = sorted({row[3] for row in rows if row[3] != "-"} | {row[4] for row in rows if row[4] != "-"})
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/change_list.py from {args.gates} and the start layout; not edited by hand.\n")
        handle.write(f"# {len(rows)} pins, {len(assigned)} spares, {len(nets)} nets\n")
        handle.write("instance\tmaster\tpin\tstart_net\tnet\ttile\tgate\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    total = sum(net_length(net) for net in members) / units
    kinds = collections.Counter(spare["kind"] for spare in assigned.values())
    for gate in gates:
        spare = assigned[gate["name"]]
        x, y = place[gate["name"]]
        length = sum(net_length(net) for net in gate_nets(gate)) / units
        print(f"{gate['name']:16} {spare['instance']:20} {length:6.1f} um of net half-perimeter")
    print(f"change list: {len(rows)} pins, {len(assigned)} spares ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + f"), {len(nets)} nets, {total:.1f} um of half-perimeter over the new and joined nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
