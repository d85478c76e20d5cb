#!/usr/bin/env python3
"""Splice the wiring of a metal ECO's nets into the patched DEF, and check a
DEF of the ECO against its start.

splice takes the patched DEF (the start with the change list applied and the
change's nets unrouted) and the DEF of the routing session, replaces only the
wiring of the change's nets and writes the result. check holds every net
outside the change list to its entry in the start (connections and wiring),
every section outside NETS to the start byte for byte, and each net of the
change to the connections that the change list gives it. splice runs the
check on what it writes. Exit 1 on any finding, and 2 when an input can't be
read.
"""

import argparse
import re
import sys

COLUMNS = ["instance", "master", "pin", "start_net", "net", "tile"]
WIRING = re.compile(r"^      \+ (ROUTED|FIXED|COVER|NOSHIELD) ", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|PROPERTYDEFINITIONS|REGIONS|"
                     r"GROUPS|FILLS|STYLES|SCANCHAINS)\b", re.M)
METAL = re.compile(r"M\d+$")
LEF_VIA = re.compile(r"VIA(\d)(\d)$")
WIRING_WORDS = {"+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "(", ")", "*", "RECT", "VIRTUAL", "MASK", "TAPER",
                "STYLE", ";"}


class InputError(Exception):
    pass


class Def:
    """A DEF split into the text ahead of NETS, the nets in order, and the rest."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        start = re.search(r"^NETS (\d+) ;\n", text, re.M)
        end = re.search(r"^END NETS\n", text, re.M)
        if not start or not end or end.start() < start.end():
            raise InputError(f"{path} has no NETS section")
        self.head = text[:start.start()]
        self.count = int(start.group(1))
        self.tail = text[end.start():]
        self.names = []
        self.entries = {}
        body = text[start.end():end.start()]
        for entry in re.split(r"(?m)^(?=    - )", body):
            if not entry:
                continue
            if not entry.startswith("    - ") or not entry.endswith(";\n"):
                raise InputError(f"{path}: cannot read the net entry beginning {entry[:80]!r}")
            name = entry.split(None, 2)[1]
            if name in self.entries:
                raise InputError(f"{path}: net {name} is written twice")
            self.names.append(name)
            self.entries[name] = entry
        self.vias = via_layers(self.head)

    def connections(self, name):
        return sorted(CONNECTION.findall(split_entry(self.entries[name])[0]))

    def sections(self):
        """The text ahead of NETS by section, the header lines as one."""
        marks = [(match.start(), match.group(1)) for match in SECTION.finditer(self.head)]
        parts = {"header": self.head[:marks[0][0]] if marks else self.head}
        for index, (position, name) in enumerate(marks):
            following = marks[index + 1][0] if index + 1 < len(marks) else len(self.head)
            parts[name] = self.head[position:following]
        return parts


def split_entry(entry):
    """Connections and properties, and the wiring ('' for none)."""
    match = WIRING.search(entry)
    if not match:
        return entry[:-len(" ;\n")] if entry.endswith(" ;\n") else entry[:-2], ""
    return entry[:match.start() - 1], entry[match.start():]


def via_layers(head):
    """Top routing layer of each via defined in the DEF."""
    layers = {}
    body = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", head, re.M | re.S)
    if body:
        for definition in re.split(r"(?m)^(?=    - )", body.group(1)):
            match = re.match(r"    - (\S+)", definition)
            if not match:
                continue
            named = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", definition)
            metals = [named.group(1), named.group(2)] if named else re.findall(r"\+ RECT (M\d+)", definition)
            if metals:
                layers[match.group(1)] = max(metals, key=layer_rank)
    return layers


def layer_rank(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 100


def wiring_layers(wiring, vias, where):
    """Routing layers that a net's wiring uses, vias counted by their top layer."""
    used = set()
    for word in wiring.split():
        if word in WIRING_WORDS or re.fullmatch(r"-?\d+", word):
            continue
        if METAL.match(word):
            used.add(word)
        elif word in vias:
            used.add(vias[word])
        elif LEF_VIA.match(word):
            used.add(f"M{LEF_VIA.match(word).group(2)}")
        else:
            raise InputError(f"{where}: cannot read '{word}' in the wiring")
    return used


def highest(layers):
    return max(layers, key=layer_rank) if layers else "none"


def read_changes(path):
    rows = []
    header = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields[:len(COLUMNS)] != COLUMNS:
                raise InputError(f"{path}:{number}: header {fields} does not begin with {COLUMNS}")
            header = fields
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields under a header of {len(header)}")
        rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        raise InputError(f"{path} holds no change")
    return rows


def change_nets(rows):
    nets = []
    for row in rows:
        for net in (row["start_net"], row["net"]):
            if net != "-" and net not in nets:
                nets.append(net)
    return nets


def expected_connections(start, rows):
    """Connections of each change net after the change, from the start's."""
    expected = {}
    for net in change_nets(rows):
        expected[net] = set(start.connections(net)) if net in start.entries else set()
    for row in rows:
        pin = (row["instance"], row["pin"])
        if row["start_net"] != "-":
            expected[row["start_net"]].discard(pin)
        if row["net"] != "-":
            expected[row["net"]].add(pin)
    return {net: sorted(pins) for net, pins in expected.items()}


def check(start, result, rows):
    """Findings of a DEF of the ECO against the start, and the layers that its change nets use."""
    findings = []
    start_sections = start.sections()
    result_sections = result.sections()
    for name in sorted(set(start_sections) | set(result_sections)):
        if start_sections.get(name) != result_sections.get(name):
            findings.append(f"section {name} differs from the start")
    if start.tail != result.tail:
        findings.append("the text after NETS differs from the start")
    if result.count != len(result.names):
        findings.append(f"NETS says {result.count} nets, {len(result.names)} are written")

    changed = set(change_nets(rows))
    held = 0
    for name in start.names:
        if name in changed:
            continue
        if name not in result.entries:
            findings.append(f"net {name} is missing")
        elif result.entries[name] != start.entries[name]:
            start_connections, start_wiring = split_entry(start.entries[name])
            connections, wiring = split_entry(result.entries[name])
            what = "connections differ" if connections != start_connections else "wiring differs"
            findings.append(f"net {name}: {what} from the start")
        else:
            held += 1
    start_order = [name for name in start.names if name not in changed]
    result_order = [name for name in result.names if name not in changed]
    if start_order != result_order and all(name in result.entries for name in start_order):
        findings.append("the unchanged nets are written in another order than in the start")
    for name in result.names:
        if name not in start.entries and name not in changed:
            findings.append(f"net {name} is neither in the start nor in the change list")

    layers = set()
    for name, pins in expected_connections(start, rows).items():
        if not pins:
            if name in result.entries:
                findings.append(f"net {name} has no pin left but is still written")
            continue
        if name not in result.entries:
            findings.append(f"change net {name} is missing")
            continue
        found = result.connections(name)
        if found != pins:
            missing = sorted(set(pins) - set(found))
            extra = sorted(set(found) - set(pins))
            findings.append(f"change net {name}: connections lack {missing} and have {extra} beyond the change list")
        wiring = split_entry(result.entries[name])[1]
        if len(pins) > 1 and not wiring:
            findings.append(f"change net {name} has {len(pins)} pins and no wiring")
        layers |= wiring_layers(wiring, result.vias, f"{result.path}, net {name}")
    return findings, held, layers


def report(findings, held, layers, start, rows, path):
    removed = set()
    for name in change_nets(rows):
        if name in start.entries:
            removed |= wiring_layers(split_entry(start.entries[name])[1], start.vias, f"{start.path}, net {name}")
    for finding in findings[:50]:
        print(f"FAIL {finding}")
    if len(findings) > 50:
        print(f"FAIL and {len(findings) - 50} more findings")
    print(f"held nets: {held} equal to the start, {len(change_nets(rows))} change nets")
    print(f"change wiring: new up to {highest(layers)} ({' '.join(sorted(layers, key=layer_rank))}),"
          f" removed up to {highest(removed)} ({' '.join(sorted(removed, key=layer_rank))})")
    if findings:
        print(f"FAIL {path}: {len(findings)} findings")
        return 1
    print(f"PASS {path}: only the change's nets differ from the start")
    return 0


def splice(patched, routed, rows, out):
    changed = change_nets(rows)
    findings = []
    if patched.sections().get("VIAS") != routed.sections().get("VIAS"):
        findings.append("the routing session's VIAS differ from the patched DEF's")
    spliced = dict(patched.entries)
    for name in changed:
        if name not in patched.entries:
            continue
        if name not in routed.entries:
            findings.append(f"change net {name} is not in {routed.path}")
            continue
        if routed.connections(name) != patched.connections(name):
            findings.append(f"change net {name} has other connections in {routed.path}")
            continue
        connections = split_entry(patched.entries[name])[0]
        wiring = split_entry(routed.entries[name])[1]
        spliced[name] = connections + ("\n" + wiring if wiring else " ;\n")
    if findings:
        for finding in findings:
            print(f"FAIL {finding}")
        return False
    with open(out, "w") as handle:
        handle.write(patched.head)
        handle.write(f"NETS {len(patched.names)} ;\n")
        for name in patched.names:
            handle.write(spliced[name])
        handle.write(patched.tail)
    print(f"spliced the wiring of {sum(name in patched.entries for name in changed)} nets into {out}")
    return True


def main():
    parser = argparse.ArgumentParser(description="splice and check the wiring of a metal ECO's nets")
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice")
    splicing.add_argument("--start", required=True, help="final DEF of the start")
    splicing.add_argument("--changes", required=True, help="change list")
    splicing.add_argument("--patched", required=True, help="DEF of the start with the change list applied")
    splicing.add_argument("--routed", required=True, help="DEF of the routing session")
    splicing.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--start", required=True, help="final DEF of the start")
    checking.add_argument("--changes", required=True, help="change list")
    checking.add_argument("def_file", metavar="DEF")
    arguments = parser.parse_args()

    try:
        rows = read_changes(arguments.changes)
        start = Def(arguments.start)
        if arguments.command == "splice":
            if not splice(Def(arguments.patched), Def(arguments.routed), rows, arguments.out):
                return 1
            path = arguments.out
        else:
            path = arguments.def_file
        result = Def(path)
        findings, held, layers = check(start, result, rows)
        return report(findings, held, layers, start, rows, path)
    except InputError as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
