#!/usr/bin/env python3
"""Copy a metal revision's DEF and its change list with one fault, for the
revision spare check's failing cases.

Usage: revision_spare_faults.py FAULT DEF RECORD CHANGES OUT

Writes OUT.def, OUT.tsv (the change list) and OUT.expect, the pattern of the
finding that the check must print for the fault.
"""

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spare_faults import Layout, pattern, read_record  # noqa: E402

TIE_HIGH = "*metal_rev*u_tie_high"
GATES = ("inv", "buf", "nand", "nor", "aoi", "oai", "xor", "xnor")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Revision(Layout):
    def __init__(self, path):
        super().__init__(path)
        self.added = {}

    def net_of(self, inst, pin):
        for net, connections in self.added.items():
            if (inst, pin) in connections:
                return net
        return super().net_of(inst, pin)

    def connections(self, net):
        found = []
        for index in self.connection_lines(net):
            found += [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(self.lines[index])]
        return found

    def reconnect(self, inst, pin, net):
        current = self.net_of(inst, pin)
        if current in self.added:
            self.added[current].remove((inst, pin))
        elif current is not None:
            self.disconnect(inst, pin)
        if net is None:
            return
        if net in self.nets:
            self.connect(inst, pin, net)
        else:
            self.added.setdefault(net, []).append((inst, pin))

    def write(self, path):
        # nets that the change list emptied may be gone, so a reverted pin gets its net back
        if self.added:
            index = next(index for index, line in enumerate(self.lines) if line and line.startswith("NETS "))
            for net, connections in sorted(self.added.items()):
                pins = " ".join(f"( {self.escaped(inst)} {pin} )" for inst, pin in connections)
                self.lines.insert(index + 1, f"    - {self.escaped(net)} {pins} + USE SIGNAL ;")
            self.count("NETS", len(self.added))
        super().write(path)


def unescape(name):
    return None if name == "-" else name.replace("\\", "")


def read_changes(path):
    lines = open(path).read().splitlines()
    rows = []
    header = None
    for index, line in enumerate(lines):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        rows.append({"instance": unescape(fields[0]), "master": fields[1], "pin": fields[2],
                     "start_net": unescape(fields[3]), "net": unescape(fields[4]), "tile": fields[5],
                     "index": index})
    return lines, header, rows


def kind_of(name):
    match = re.match(r"spare_\d\d_\d\d_([a-z]+)\d+$", name)
    return match.group(1) if match else None


def main():
    fault, source, record_path, changes_path, out = sys.argv[1:6]
    layout = Revision(source)
    _, record_rows = read_record(record_path)
    record = {row[0]: row for row in record_rows}
    lines, header, rows = read_changes(changes_path)
    used = {row["instance"] for row in rows if row["instance"] in record}
    listed = {(row["instance"], row["pin"]) for row in rows}
    used_tiles = sorted({record[name][4] for name in used})
    moved = [row for row in rows if row["instance"] in record and row["net"] and row["start_net"]] \
        or [row for row in rows if row["instance"] in record and row["net"]]
    if not moved:
        raise SystemExit("the change list connects no spare pin to a net")
    functional = moved[0]["net"]

    def unused_gate(tiles):
        for name in sorted(record):
            if name not in used and kind_of(name) in GATES and record[name][4] in tiles:
                return name
        raise SystemExit(f"no unused spare gate in tiles {' '.join(tiles)}")

    def tied_inputs(name):
        tie = f"spare_{record[name][4]}_tie"
        return tie, [pin for inst, pin in layout.connections(tie) if inst == name]

    if fault == "left_out":
        row = moved[0]
        layout.reconnect(row["instance"], row["pin"], row["start_net"])
        expect = (f"^FAIL {pattern(row['instance'])} {row['pin']} on {pattern(row['start_net'] or 'no net')}, "
                  f"not on {pattern(row['net'])} as listed")
    elif fault == "unlisted_unused":
        name = unused_gate(used_tiles)
        layout.reconnect(name, "Y", functional)
        expect = f"^FAIL {pattern(name)} output Y drives {pattern(functional)} \\("
    elif fault == "pair_not_turned":
        highs = [row for row in rows if fnmatch.fnmatchcase(row["instance"], TIE_HIGH) and row["net"]]
        if not highs:
            raise SystemExit(f"the change list turns no pair ({TIE_HIGH})")
        high = highs[0]
        prefix = high["instance"][:high["instance"].rindex("u_tie_high")]
        lows = [row for row in rows if row["instance"] == prefix + "u_tie_low"]
        for row in [high] + lows:
            layout.reconnect(row["instance"], row["pin"], row["start_net"])
        expect = f"^FAIL revision: {pattern(high['instance'])} drives no load, though the change list turns its pair"
    elif fault == "other_untied":
        tiles = sorted({row[4] for row in record_rows} - set(used_tiles))
        name = next((name for name in sorted(record) if kind_of(name) == "aoi" and record[name][4] in tiles), None)
        if name is None:
            raise SystemExit("no AOI22 spare in an unused tile")
        tie, pins = tied_inputs(name)
        if not pins:
            raise SystemExit(f"{name} has no input on {tie}")
        layout.disconnect(name, pins[-1])
        expect = f"^FAIL {pattern(name)} input {pins[-1]} untied: on no net, not {pattern(tie)}$"
    elif fault == "used_input_moved":
        for name in sorted(used):
            tie, pins = tied_inputs(name)
            pins = [pin for pin in pins if (name, pin) not in listed and kind_of(name) != "tie"]
            if pins:
                pin, net = pins[0], functional
                layout.reconnect(name, pin, net)
                break
        else:
            # Every input of a used gate is listed, so one of its rows is
            # dropped and the connection that the layout made is left unlisted.
            inputs = [row for row in rows if kind_of(row["instance"]) in GATES and row["net"]
                      and row["start_net"] == f"spare_{row['tile']}_tie"
                      and sum(other["instance"] == row["instance"] for other in rows) > 1]
            if not inputs:
                raise SystemExit("no used spare gate with a listed input and another row")
            name, pin, net, tie = inputs[0]["instance"], inputs[0]["pin"], inputs[0]["net"], inputs[0]["start_net"]
            lines[inputs[0]["index"]] = None
        expect = (f"^FAIL {pattern(name)} input {pin} untied: on {pattern(net)}, not {pattern(tie)} "
                  f"\\(used, not listed\\)")
    elif fault == "extra_row":
        name = unused_gate(used_tiles or sorted({row[4] for row in record_rows}))
        tie, pins = tied_inputs(name)
        if not pins:
            raise SystemExit(f"{name} has no input on {tie}")
        fields = [layout.escaped(name), record[name][2], pins[0], tie, layout.escaped(functional), record[name][4]]
        lines.append("\t".join(fields + ["-"] * (len(header) - len(fields))))
        expect = f"^FAIL {pattern(name)} {pins[0]} on {pattern(tie)}, not on {pattern(functional)} as listed"
    else:
        raise SystemExit(f"unknown fault {fault}")

    layout.write(out + ".def")
    open(out + ".tsv", "w").write("\n".join(line for line in lines if line is not None) + "\n")
    open(out + ".expect", "w").write(expect + "\n")
    print(f"{fault}: {expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
