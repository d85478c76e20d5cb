#!/usr/bin/env python3
"""Spare cells and revision pairs of a metal revision's DEF against the
insertion record and the revision's change list.

The listed connections must all be made, and every other spare pin and
revision pair must stand as the start's spare report requires. Exit 1 on any
finding, and 2 when an input can't be read.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spare_report  # noqa: E402
from spare_report import FLOP_KINDS, GATE_KINDS, KINDS, InputError, Report, family  # noqa: E402

CHANGE_COLUMNS = ["instance", "master", "pin", "start_net", "net", "tile"]
NEW_NET_PREFIX = "m1_"
UNLISTED_SHOWN = 20


def read_changes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"can't read change list {path}: {error.strerror}")
    header = None
    changes = []
    seen = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        # columns after the six, such as the generator's gate names, are read past
        if header is None:
            if fields[:len(CHANGE_COLUMNS)] != CHANGE_COLUMNS:
                raise InputError(f"{path}:{number}: header does not begin {' '.join(CHANGE_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(header) or not all(field.strip() for field in fields[:len(CHANGE_COLUMNS)]):
            raise InputError(f"{path}:{number}: {len(fields)} columns, not the header's {len(header)} with the "
                             f"first {len(CHANGE_COLUMNS)} filled")
        row = dict(zip(CHANGE_COLUMNS, (field.strip() for field in fields)))
        row["instance"] = spare_report.unescape(row["instance"])
        for column in ("start_net", "net"):
            row[column] = None if row[column] == "-" else spare_report.unescape(row[column])
        row["line"] = number
        key = (row["instance"], row["pin"])
        if key in seen:
            raise InputError(f"{path}:{number}: {key[0]} {key[1]} listed again (line {seen[key]})")
        seen[key] = number
        changes.append(row)
    if header is None:
        raise InputError(f"{path} has no header line")
    return changes


def shown(net):
    return net or "no net"


def used_spares(design, macros, record, changes):
    """Spares that the change list names, each with its changed pins."""
    used = collections.defaultdict(list)
    for row in changes:
        if row["instance"] in record:
            used[row["instance"]].append(row["pin"])

    # A flip-flop's scan output and a tie-low's output already have a net, so
    # the list can load them without a row of their own. A gate's output that
    # is on a net without a row stays unused and fails as loaded.
    for row in changes:
        for inst, pin in design.nets.get(row["net"], []):
            component = design.components.get(inst)
            if inst not in record or component is None or family(record[inst]["kind"]) in GATE_KINDS:
                continue
            if macros[component.master].pins.get(pin) == "OUTPUT" and pin not in used[inst]:
                used[inst].append(pin)
    return used


def check_listed(design, macros, record, changes, report):
    before = report.findings
    for row in changes:
        name, pin, line = row["instance"], row["pin"], row["line"]
        component = design.components.get(name)
        if component is None:
            report.fail(f"change list line {line}: {name} is not in the DEF")
            continue
        if component.master != row["master"]:
            report.fail(f"change list line {line}: {name} is a {component.master} in the DEF, not {row['master']}")
        macro = macros[component.master]
        if pin not in macro.pins:
            report.fail(f"change list line {line}: {component.master} has no pin {pin}")
            continue
        entry = record.get(name)
        tile = entry["tile"] if entry else "-"
        if row["tile"] != tile:
            report.fail(f"change list line {line}: {name} is in tile {tile}, not {row['tile']}")
        if row["start_net"] == row["net"]:
            report.fail(f"change list line {line}: {name} {pin} listed without a change, on {shown(row['net'])}")
        net = design.pin_net.get((name, pin))
        if net != row["net"]:
            report.fail(f"{name} {pin} on {shown(net)}, not on {shown(row['net'])} as listed (change list line {line})")

        # the start as the base's rules leave a spare
        if entry is None:
            continue
        kind = family(entry["kind"])
        tie = f"spare_{entry['tile']}_tie"
        if kind in GATE_KINDS:
            start = tie if macro.pins[pin] == "INPUT" else None
        elif kind in FLOP_KINDS and pin == "D" or kind == "tie":
            start = tie
        else:
            continue
        if row["start_net"] != start:
            report.fail(f"change list line {line}: {name} {pin} starts on {shown(row['start_net'])}, but the base "
                        f"holds it on {shown(start)}")
    nets = {row[column] for row in changes for column in ("start_net", "net")} - {None}
    report.summary(before, f"change list: {len(changes)} listed connections in place, {len(nets)} nets changed")


def check_new_nets(design, changes, start, report):
    before = report.findings
    named = {row[column] for row in changes for column in ("start_net", "net")} - {None}
    if start is not None:
        new = {row["net"] for row in changes if row["net"] and row["net"] not in start.nets}
        for net in sorted(new):
            if not net.startswith(NEW_NET_PREFIX):
                report.fail(f"new net {net} is not named {NEW_NET_PREFIX}*")
    else:
        starts = {row["start_net"] for row in changes}
        new = {row["net"] for row in changes if row["net"] and row["net"].startswith(NEW_NET_PREFIX)} - starts
    for net in sorted(net for net in design.nets if net.startswith(NEW_NET_PREFIX) and net not in named):
        report.fail(f"net {net} is in the DEF but not in the change list")
    for net in sorted(new):
        listed = {(row["instance"], row["pin"]) for row in changes if row["net"] == net}
        others = [f"{inst} {pin}" for inst, pin in design.nets.get(net, []) if (inst, pin) not in listed]
        if others:
            report.fail(f"new net {net} also connects {', '.join(others[:4])}, not listed")
    report.summary(before, f"{len(new)} new nets, each connecting its listed pins alone")


def check_start(start, start_path, design, changes, report):
    before = report.findings
    listed = {(row["instance"], row["pin"]): row for row in changes}
    unlisted = []
    moved = 0
    for key in sorted(set(start.pin_net) | set(design.pin_net)):
        was, now = start.pin_net.get(key), design.pin_net.get(key)
        row = listed.get(key)
        if row is not None:
            if row["start_net"] != was:
                report.fail(f"{key[0]} {key[1]} on {shown(was)} in the start, not on {shown(row['start_net'])} as "
                            f"listed (change list line {row['line']})")
        elif was != now:
            unlisted.append(f"{key[0]} {key[1]} on {shown(now)}, on {shown(was)} in the start, and not listed")
        moved += was != now
    for message in unlisted[:UNLISTED_SHOWN]:
        report.fail(message)
    if len(unlisted) > UNLISTED_SHOWN:
        report.fail(f"{len(unlisted) - UNLISTED_SHOWN} more unlisted connections")
    report.summary(before, f"start: {moved} pins on another net than in {start_path}, every one listed")


def check_used(design, macros, record, used, changes, report):
    before = report.findings
    listed = {(row["instance"], row["pin"]) for row in changes}
    for name in sorted(used):
        entry = record[name]
        component = design.components.get(name)
        if component is None:
            continue
        kind = family(entry["kind"])
        tie = f"spare_{entry['tile']}_tie"
        macro = macros[component.master]
        if kind == "tie":
            output = macro.outputs()[0]
            net = design.pin_net.get((name, output))
            if (name, output) not in listed and net != tie:
                report.fail(f"{name} drives {shown(net)}, not {tie} (used, not listed)")
            others = [f"{inst} {pin}" for inst, pin in spare_report.drivers_of(design, macros, tie)
                      if inst != name and (inst, pin) not in listed]
            if others:
                report.fail(f"{tie} is driven by {' '.join(others)} beside {name}, not listed")
            strangers = [f"{inst} {pin}" for inst, pin in spare_report.loads_of(design, macros, tie)
                         if not inst.startswith(f"spare_{entry['tile']}_") and (inst, pin) not in listed]
            if strangers:
                report.fail(f"{tie} also loads {' '.join(strangers[:4])} outside its group, not listed")
            continue
        pins = ["D"] if kind in FLOP_KINDS else macro.inputs()
        for pin in pins:
            net = design.pin_net.get((name, pin))
            if (name, pin) not in listed and net != tie:
                report.fail(f"{name} input {pin} untied: on {shown(net)}, not {tie} (used, not listed)")
        if kind in GATE_KINDS:
            for pin in macro.outputs():
                net = design.pin_net.get((name, pin))
                if (name, pin) not in listed and net:
                    report.fail(f"{name} output {pin} on {net}, not on no net (used, not listed)")
    report.summary(before, f"{len(used)} used spares: unlisted inputs on their tie nets, unlisted gate outputs on "
                           f"no net")


def check_pairs(design, macros, low_pattern, high_pattern, bits, sites, changes, metal_rev, report):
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
    listed = {(row["instance"], row["pin"]): row for row in changes}
    high_by_key = {spare_report.pair_key(high_pattern, name): name for name in highs}
    value = 0
    turned_bits = []
    for low in lows:
        key = spare_report.pair_key(low_pattern, low)
        high = high_by_key.get(key)
        if high is None:
            report.fail(f"revision: no tie-high named as the pair of {low}")
            continue
        outputs = {}
        for name in (low, high):
            component = design.components[name]
            if component.status != "FIXED":
                report.fail(f"revision: {name} is {component.status}, not FIXED")
            pins = macros[component.master].outputs()
            if len(pins) != 1:
                raise InputError(f"{component.master} has {len(pins)} outputs")
            outputs[name] = pins[0]
        low_row, high_row = listed.get((low, outputs[low])), listed.get((high, outputs[high]))
        turned = low_row is not None or high_row is not None
        if turned and (low_row is None or high_row is None):
            half = low if low_row is not None else high
            report.fail(f"revision: the change list turns {half} alone of its pair")
        if low_row and high_row and high_row["net"] != low_row["start_net"]:
            report.fail(f"revision: {high} listed onto {shown(high_row['net'])}, not its tie-low's "
                        f"{shown(low_row['start_net'])}")
        driver, idle = (high, low) if turned else (low, high)
        net = design.pin_net.get((driver, outputs[driver]))
        loads = spare_report.loads_of(design, macros, net) if net else []
        if not loads:
            report.fail(f"revision: {driver} drives no load" + (", though the change list turns its pair"
                                                                 if turned else ""))
        elif spare_report.drivers_of(design, macros, net) != [(driver, outputs[driver])]:
            report.fail(f"revision: {net} of {driver} has other drivers")
        idle_net = design.pin_net.get((idle, outputs[idle]))
        if idle_net and spare_report.loads_of(design, macros, idle_net):
            report.fail(f"revision: {idle} drives {idle_net}" + (", though the change list turns its pair"
                                                                  if turned else ""))

        first, second = design.components[low], design.components[high]
        rows_apart = abs(second.y - first.y) / row_height if row_height else 0
        first_right = first.x + macros[first.master].width * design.units
        second_right = second.x + macros[second.master].width * design.units
        gap = max(0, max(first.x, second.x) - min(first_right, second_right)) / site
        if rows_apart > 1 or gap > sites:
            distance = (abs(second.x - first.x) + abs(second.y - first.y)) / design.units
            report.fail(f"revision: tie-high {high} {distance:.2f} um from its tie-low ({gap:.0f} sites, "
                        f"{rows_apart:.0f} rows), over {sites} sites")

        # the value that the read multiplexer sees, from the DEF rather than the list
        high_net = design.pin_net.get((high, outputs[high]))
        index = re.findall(r"\[(\d+)\]", key or "")
        if not index:
            report.fail(f"revision: no bit index in the name of {low}")
        elif high_net and spare_report.loads_of(design, macros, high_net):
            value |= 1 << int(index[-1])
        if turned:
            turned_bits.append(index[-1] if index else low)
        side = "tie-high, turned by the change list" if turned else "tie-low"
        print(f"revision {low}: net {shown(net)} with {len(loads)} loads from the {side}, pair {gap:.0f} sites and "
              f"{rows_apart:.0f} rows apart")
    print(f"revision: METAL_REV reads {value} (bits turned by the change list: {' '.join(turned_bits) or 'none'})")
    if metal_rev is not None and value != metal_rev:
        report.fail(f"revision: METAL_REV reads {value}, not {metal_rev}")
    report.summary(before, f"revision: {len(lows)} pairs FIXED, {len(turned_bits)} turned as listed, each bit driven "
                           f"by one tie cell of its pair within {sites} sites and a row")


def used_table(record, used, changes):
    order = list(KINDS)
    others = sorted({row["instance"] for row in changes if row["instance"] not in record})
    print(f"spares used: {len(used)} (and {len(others)} other cells in the change list)")
    if not used:
        return
    print(f"  {'kind':<6}{'instance':<22}{'tile':<7}{'master':<24}changed pins")
    for name in sorted(used, key=lambda name: (order.index(family(record[name]["kind"])), name)):
        entry = record[name]
        print(f"  {family(entry['kind']):<6}{name:<22}{entry['tile']:<7}{entry['master']:<24}"
              f"{' '.join(sorted(used[name])) or '-'}")


def left_table(record, used):
    order = list(KINDS)
    counts = {}
    for name, entry in record.items():
        key = (family(entry["kind"]), entry["master"], entry["clock"])
        count = counts.setdefault(key, [0, 0])
        count[0] += 1
        count[1] += name in used
    print("spares left by kind and clock")
    print(f"  {'kind':<6}{'master':<24}{'clock':<10}{'recorded':>9}{'used':>6}{'left':>6}")
    for (kind, master, clock), (recorded, taken) in sorted(counts.items(), key=lambda item: order.index(item[0][0])):
        print(f"  {kind:<6}{master:<24}{clock:<10}{recorded:>9}{taken:>6}{recorded - taken:>6}")
    print(f"  {'total':<40}{len(record):>9}{len(used):>6}{len(record) - len(used):>6}")


def main():
    parser = argparse.ArgumentParser(description="spare cells and revision pairs of a metal revision's DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("record", metavar="SPARES_TSV")
    parser.add_argument("changes", metavar="CHANGES_TSV")
    parser.add_argument("--start", metavar="DEF", help="the start's final DEF, to hold every other pin to its net")
    parser.add_argument("--lef", action="append", required=True, help="kit and macro LEF, repeated")
    parser.add_argument("--clock-port", action="append", default=[], metavar="CLOCK",
                        help="clock whose root is the input port of its name")
    parser.add_argument("--clock-source", action="append", default=[], metavar="CLOCK=PATTERN",
                        help="clock whose root is the output of the one instance matching PATTERN")
    parser.add_argument("--revision-low", required=True, metavar="PATTERN")
    parser.add_argument("--revision-high", required=True, metavar="PATTERN")
    parser.add_argument("--revision-bits", type=int, default=4)
    parser.add_argument("--pair-sites", type=int, default=4)
    parser.add_argument("--metal-rev", type=int, help="value that the turned pairs must give")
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
        macros = spare_report.read_lefs(args.lef)
        record = spare_report.read_record(args.record)
        changes = read_changes(args.changes)
        design = spare_report.read_def(args.def_file, macros)
        start = spare_report.read_def(args.start, macros) if args.start else None
        print(f"spares of {args.def_file} against {args.record} and {args.changes} ({len(changes)} rows)")
        spare_report.check_record(record, macros, grid, report)
        spare_report.tables(design, record, grid)
        spare_report.check_placement(design, record, report)

        # listed connections
        used = used_spares(design, macros, record, changes)
        used_table(record, used, changes)
        check_listed(design, macros, record, changes, report)
        check_new_nets(design, changes, start, report)
        if start is not None:
            check_start(start, args.start, design, changes, report)
        else:
            print("start: not given, so pins off the change list are held by the spare rules alone")

        # every other spare as in the start
        unused = {name: entry for name, entry in record.items() if name not in used}
        spare_report.check_connections(design, macros, unused, report)
        check_used(design, macros, record, used, changes, report)
        roots = spare_report.clock_roots(design, macros, args.clock_port, sources, report)
        clocks = {entry["clock"] for entry in record.values() if entry["clock"] != "-"}
        for clock in sorted(clocks - set(roots.values())):
            report.fail(f"clock {clock} of the record has no root")
        clocked = {}
        for name, entry in record.items():
            component = design.components.get(name)
            pin = macros[component.master].clock_pin() if component else None
            if pin is None or pin not in used.get(name, []):
                clocked[name] = entry
        spare_report.check_clocks(design, macros, clocked, roots, report)
        check_pairs(design, macros, args.revision_low, args.revision_high, args.revision_bits, args.pair_sites,
                    changes, args.metal_rev, report)

        # what is left for a later revision
        left_table(record, used)
        spare_report.reach(design, macros, unused, args.reach_um, report)
    except InputError as error:
        print(f"FAIL {error}")
        print("REVISION SPARES FAIL")
        return 2
    if report.findings:
        print(f"REVISION SPARES FAIL ({report.findings} findings)")
        return 1
    print("REVISION SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
