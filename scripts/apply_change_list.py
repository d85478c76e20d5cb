#!/usr/bin/env python3
"""Apply a metal revision's change list to a flat Verilog netlist.

Usage: apply_change_list.py CHANGES.tsv IN.v OUT.v [--register GATE=NAME ...] [--applied]

Each row moves one pin of one instance from its start net to its new net.
A row whose instance, cell or start net differs from the netlist is a
finding. With --applied the netlist is one that the change has reached
already: each pin must be on its new net, and only the names change. --register gives the spare flip-flop that a row's gate column names
the name of the register that it implements, for a checker that pairs
registers by name. Exit 1 on a finding, 2 when an input can't be read.
"""

import re
import sys

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def verilog_name(def_name):
    name = def_name.replace("\\", "")
    return name if SIMPLE.match(name) else f"\\{name} "


def read_changes(path):
    rows = []
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    if header is None or not {"instance", "master", "pin", "start_net", "net"} <= set(header):
        raise ValueError(f"{path}: no header with instance, master, pin, start_net and net")
    return rows


def main():
    arguments = sys.argv[1:]
    registers = {}
    applied = "--applied" in arguments
    if applied:
        arguments.remove("--applied")
    while "--register" in arguments:
        position = arguments.index("--register")
        gate, _, register = arguments[position + 1].partition("=")
        registers[gate] = register
        del arguments[position:position + 2]
    if len(arguments) != 3:
        print(__doc__)
        return 2
    changes_path, in_path, out_path = arguments
    try:
        rows = read_changes(changes_path)
        text = open(in_path).read()
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2

    edits = {}
    for row in rows:
        edits.setdefault(verilog_name(row["instance"]).strip(), []).append(row)
    wires = set(re.findall(r"^\s*wire\s+(\\\S+|\w+)\s*;", text, re.M))
    findings = []
    done = set()
    renamed = set()

    def edit(match):
        indent, master, name, body = match.groups()
        if name not in edits:
            return match.group(0)
        pins = dict(PIN.findall(body))
        order = [pin for pin, _ in PIN.findall(body)]
        for row in edits[name]:
            if master != row["master"]:
                findings.append(f"{name}: cell {master}, the list says {row['master']}")
            start = pins.get(row["pin"], "-") or "-"
            expected = row["net"] if applied else row["start_net"]
            if start.strip() != verilog_name(expected).strip() and not (start == "-" and expected == "-"):
                findings.append(f"{name}/{row['pin']}: on {start}, the list says {expected}")
            if row["net"] == "-":
                pins[row["pin"]] = ""
            else:
                pins[row["pin"]] = verilog_name(row["net"])
            if row["pin"] not in order:
                order.append(row["pin"])
        done.add(name)
        connections = ",\n    ".join(f".{pin}({pins[pin]})" for pin in order)
        gate = edits[name][0].get("gate")
        if gate in registers:
            renamed.add(gate)
            name = verilog_name(registers[gate].replace("[", "\\[").replace("]", "\\]"))
        return f"{indent}{master} {name} ({connections});"

    text = INSTANCE.sub(edit, text)
    for gate in registers:
        if gate not in renamed:
            findings.append(f"--register {gate}: no row of the list has that gate")
    for name in edits:
        if name not in done:
            findings.append(f"{name}: not in {in_path}")
    new_nets = sorted({row["net"] for row in rows if row["net"] != "-"})
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in new_nets
                           if verilog_name(net).strip() not in wires and verilog_name(net) not in wires)
    position = text.find(";", text.find("module ")) + 1
    text = text[:position] + "\n" + declarations + text[position:]
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        return 1
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"change list applied: {len(rows)} pins of {len(edits)} instances, {len(new_nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
