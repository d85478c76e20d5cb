#!/usr/bin/env python3
"""SLVT share of the standard cells of a routed netlist, by unit.

Registers, clock gates and SRAMs keep their hierarchical names, and every
other cell takes the unit of the nearest named cell that it feeds, as in the
power table by unit. Cells on the clock nets (buffers, inverters and the
tree builder's cells) and the hold-repair cells (hold*) have rows of their
own. A cell that feeds no named cell, such as an output port buffer, is
counted in the row (top). Fill, decap and tap cells and the SRAMs are not
counted.

Exit 1 when the total SLVT share is over the limit, or when the netlist can't
be read, holds a standard cell of no known flavour, or a cell is left out of
the table.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_table  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
UNITS = ["u_fft", "u_despread", "u_accum", "u_update", "u_update.u_selector", "u_crossbar", "u_est_out", "u_pilot",
         "u_ingress", "u_regs", "u_clkdiv"]
CLOCK_ROW = "clock tree"
HOLD_ROW = "hold cells"
TOP_ROW = "(top)"


def fail(message):
    print(f"SLVT BY UNIT FAIL: {message}")
    sys.exit(1)


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return FLAVOURS[match.group(1)] if match else None


def unit_of(name, scope):
    if not name.startswith(scope):
        return None
    parts = name[len(scope):].split(".")
    if not parts[0].startswith("u_") or len(parts) < 2:
        return None
    if parts[0] == "u_update" and parts[1] == "u_selector":
        return scope + "u_update.u_selector"
    return scope + parts[0]


def clock_cells(instances, clock_port):
    """Cells whose output is a clock net: from the clock port forwards
    through every cell that is not a flip-flop or an SRAM."""
    loads = collections.defaultdict(list)
    for name, (cell, conns) in instances.items():
        for pin, nets in conns.items():
            if pin not in power_table.OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    found = set()
    stack = [clock_port]
    seen_nets = {clock_port}
    while stack:
        net = stack.pop()
        for name in loads.get(net, []):
            cell, conns = instances[name]
            if name in found or power_table.cell_class(name, cell) in ("flip-flop", "SRAM"):
                continue
            found.add(name)
            for pin, nets in conns.items():
                if pin in power_table.OUTPUT_PINS:
                    for out in nets:
                        if out not in seen_nets:
                            seen_nets.add(out)
                            stack.append(out)
    return found


def attribute(instances, scope):
    """Unit of every cell that feeds a named cell, by a breadth-first walk
    backwards from the named cells."""
    drivers = {}
    for name, (cell, conns) in instances.items():
        for pin, nets in conns.items():
            if pin in power_table.OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
    unit = {name: unit_of(name, scope) for name in instances if unit_of(name, scope)}
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        for pin, nets in instances[name][1].items():
            if pin in power_table.OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and driver not in unit:
                    unit[driver] = unit[name]
                    queue.append(driver)
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat routed netlist (final.v)")
    parser.add_argument("--scope", default="", help="instance prefix of the block under the top, such as u_bse.")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share of all cells, percent")
    parser.add_argument("--clock", default="core_clk", help="clock port")
    args = parser.parse_args()

    # the power table's reader, with this script's failure message
    power_table.fail = fail
    if not os.path.isfile(args.netlist) or not os.access(args.netlist, os.R_OK):
        fail(f"can't read {args.netlist}")
    instances = power_table.read_netlist(args.netlist)

    counted = {}
    for name, (cell, conns) in instances.items():
        if cell.startswith(PHYSICAL_ONLY) or power_table.cell_class(name, cell) == "SRAM":
            continue
        flavour = flavour_of(cell)
        if flavour is None:
            fail(f"{name}: cell {cell} is of no known flavour")
        counted[name] = flavour
    if not counted:
        fail(f"no standard cell in {args.netlist}")

    on_clock = clock_cells(instances, args.clock)
    if not on_clock:
        fail(f"no cell on the clock from port {args.clock}")
    unit = attribute(instances, args.scope)

    cells = collections.Counter()
    slvt = collections.Counter()
    for name, flavour in counted.items():
        cell = instances[name][0]
        named = unit_of(name, args.scope)
        if named is None and (name in on_clock or power_table.cell_class(name, cell) == "clock buffer"):
            row = CLOCK_ROW
        elif named is None and name.startswith("hold"):
            row = HOLD_ROW
        else:
            row = unit.get(name, TOP_ROW)
        cells[row] += 1
        slvt[row] += flavour == "SLVT"

    total = sum(cells.values())
    total_slvt = sum(slvt.values())
    if total != len(counted):
        fail(f"{len(counted) - total} cells left out of the table")

    order = [args.scope + u for u in UNITS]
    order += sorted(row for row in cells if row not in order and row not in (CLOCK_ROW, HOLD_ROW, TOP_ROW))
    order += [CLOCK_ROW, HOLD_ROW, TOP_ROW]
    print(f"SLVT by unit, {args.netlist}")
    print(f"{'unit':28s} {'cells':>8s} {'SLVT':>8s} {'share':>8s}")
    for row in order:
        if cells[row] == 0 and row not in (args.scope + u for u in UNITS):
            continue
        share = 100.0 * slvt[row] / cells[row] if cells[row] else 0.0
        print(f"{row:28s} {cells[row]:8d} {slvt[row]:8d} {share:7.1f}%")
    share = 100.0 * total_slvt / total
    print(f"{'total':28s} {total:8d} {total_slvt:8d} {share:7.1f}%")

    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f}% is over {args.limit:g}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.2f}% (at most {args.limit:g}%)")


if __name__ == "__main__":
    main()
