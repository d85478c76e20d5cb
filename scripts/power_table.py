#!/usr/bin/env python3
"""Power of the routed design by unit and cell class, from sign-off's power
run.

Reads the sign-off command's instance power table (power/instances.tsv), the
netlist that it was computed on (layout/final.v) and, with --activity, the
activity that the workload gave each pin (activity/activity.tcl), all from
one sign-off output folder.

Registers, clock gates and SRAMs keep their hierarchical names; each other
cell is given the unit of the nearest named cell that it feeds, found by a
breadth-first walk backwards from every named cell's inputs. Cell classes:
SRAM, flip-flop, clock gate, clock tree buffer (the tree builder's clkbuf
cells), hold buffer, combinational (the rest).

With --activity it also lists, for every clock gate, its enable duty (the
static probability of its ENA pin) and the registers that it drives, and for
every SRAM the duty of its ce_in pin and the edge rate on its clock pin.

Exit 1 on anything that it cannot read: an instance of the table that the
netlist lacks, a line that it cannot parse, or an empty table.
"""

import argparse
import os
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
CLASSES = ["SRAM", "flip-flop", "clock gate", "clock buffer", "hold buffer", "combinational"]


def fail(message):
    print(f"POWER TABLE FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    body = text.split(";")
    instances = {}
    inst_re = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for stmt in body:
        stmt = stmt.strip()
        if not stmt or stmt.startswith(("module", "endmodule", "input", "output", "wire", "assign", "inout", "//")):
            continue
        m = inst_re.match(stmt)
        if not m:
            continue
        cell, name, pins = m.group(1), m.group(2), m.group(3)
        if name.startswith("\\"):
            name = name[1:]
        conns = {}
        for pm in pin_re.finditer(pins):
            expr = pm.group(2)
            nets = [n.strip() for n in expr.strip("{}").split(",") if n.strip()]
            conns[pm.group(1)] = [n[1:] if n.startswith("\\") else n for n in nets]
        instances[name] = (cell, conns)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def cell_class(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith(("SDF", "DFF", "ASYNC_DFF")):
        return "flip-flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock buffer"
    if name.startswith("hold"):
        return "hold buffer"
    return "combinational"


def unit_of(name, scope=""):
    if scope and name.startswith(scope):
        name = name[len(scope):]
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="a sign-off output folder holding power/ and layout/")
    parser.add_argument("--activity", action="store_true", help="also list clock gate and SRAM duties")
    parser.add_argument("--scope", default="", help="instance prefix of the block under the top, such as u_bse.")
    args = parser.parse_args()

    rows = {}
    try:
        with open(f"{args.folder}/power/instances.tsv") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"unexpected header {header}")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"unparsed line: {line!r}")
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail("empty power table")

    instances = read_netlist(f"{args.folder}/layout/final.v")
    drivers = {}
    for name, (cell, conns) in instances.items():
        for pin, nets in conns.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name

    # backwards walk from every named cell
    unit = {name: unit_of(name, args.scope) for name in instances if unit_of(name, args.scope)}
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        cell, conns = instances[name]
        for pin, nets in conns.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and driver not in unit:
                    unit[driver] = unit[name]
                    queue.append(driver)

    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if total == 0.0 and cell.startswith(("FILLER", "TAP", "DECAP")):
            continue
        if name not in instances and total > 0.0:
            fail(f"instance {name} of the power table is not in the netlist")
        key = (unit.get(name, "(top)"), cell_class(name, cell))
        entry = table[key]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += total
        entry[4] += 1

    units = sorted({k[0] for k in table})
    print("Power by unit and class, mW at the power run's corner")
    print(f"{'unit':14s}" + "".join(f"{c:>15s}" for c in CLASSES) + f"{'total':>10s}")
    grand = collections.defaultdict(float)
    for u in units:
        line = f"{u:14s}"
        total = 0.0
        for c in CLASSES:
            value = table[(u, c)][3] * 1e3
            grand[c] += value
            total += value
            line += f"{value:15.3f}"
        print(line + f"{total:10.3f}")
    print(f"{'total':14s}" + "".join(f"{grand[c]:15.3f}" for c in CLASSES) + f"{sum(grand.values()):10.3f}")
    print()
    print("Cells by unit and class")
    for u in units:
        print(f"{u:14s}" + "".join(f"{table[(u, c)][4]:15d}" for c in CLASSES))
    print()
    print("By class: internal, switching, leakage, total (mW)")
    for c in CLASSES:
        sums = [sum(table[(u, c)][i] for u in units) * 1e3 for i in range(4)]
        print(f"{c:16s}" + "".join(f"{s:10.3f}" for s in sums))

    if not args.activity:
        return
    activity = {}
    if not os.path.exists(f"{args.folder}/activity/activity.tcl"):
        fail(f"no activity/activity.tcl in {args.folder}")
    act_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(f"{args.folder}/activity/activity.tcl") as handle:
        for line in handle:
            m = act_re.match(line.strip())
            if m:
                activity[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
    if not activity:
        fail("no activity read")
    clock = activity.get("core_clk")
    if not clock:
        fail("no activity on core_clk")
    loads = collections.defaultdict(list)
    for name, (cell, conns) in instances.items():
        for pin, nets in conns.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))

    def registers_behind(net):
        count = 0
        seen = set()
        stack = [net]
        while stack:
            n = stack.pop()
            for name, pin in loads.get(n, []):
                cell = instances[name][0]
                if name in seen:
                    continue
                seen.add(name)
                cls = cell_class(name, cell)
                if cls == "flip-flop" and pin == "CLK":
                    count += 1
                elif cls in ("clock buffer",) or (cell.startswith(("BUF", "INV")) and name.startswith("clk")):
                    stack.extend(instances[name][1].get("Y", []))
        return count

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    print()
    print("Clock gates: enable duty (ENA high), registers driven, gated clock edges per core_clk edge")
    for name in sorted(n for n in instances if instances[n][0].startswith("ICG")):
        density, duty = pin_activity(name, "ENA")
        gclk = instances[name][1]["GCLK"][0]
        edges, _ = pin_activity(name, "GCLK")
        print(f"  {name:70s} {duty:7.4f} {registers_behind(gclk):6d} {edges / clock[0]:7.4f}")
    print()
    print("SRAMs: ce_in duty, clock edges per core_clk edge")
    for name in sorted(n for n in instances if instances[n][0].startswith("fakeram")):
        _, duty = pin_activity(name, "ce_in")
        edges, _ = pin_activity(name, "clk")
        print(f"  {name:70s} {duty:7.4f} {edges / clock[0]:7.4f}")


if __name__ == "__main__":
    main()
