#!/usr/bin/env python3
"""Hold-repair cells of the final layout by endpoint class and by the stage
that added them.

Reads the hold-cell list of each saved stage (STAGE.hold_cells, written by
the flow when it saves the stage, or by scripts/hold_cells.tcl from the
stage's database) in flow order, the last being the final layout, and the
class of every final hold cell (scripts/hold_cells.tcl on the final
database). A cell belongs to the first stage whose list holds its name.

Exit 1 on a missing file, a line that it cannot parse, a list whose closing
count differs from its lines, a final cell without a class or a class row
for a cell that the final list lacks, a class that it does not know, and
totals that do not add up.
"""

import argparse
import collections
import pathlib
import re
import sys

CLASSES = ["sram_input", "port", "scan_shift", "crossing", "core_clk", "lite_clk"]
LABELS = {
    "sram_input": "SRAM inputs",
    "port": "ports",
    "scan_shift": "scan shift",
    "crossing": "lite_clk/core_clk crossing",
    "core_clk": "inside core_clk",
    "lite_clk": "inside lite_clk",
}
LIST_HEADER = ["instance", "master"]
CLASS_HEADER = ["instance", "master", "class", "serves", "endpoints", "startpoints", "endpoint", "startpoint",
                "launch", "capture"]
COUNT_RE = re.compile(r"^# (\d+) cells$")
NAME_RE = re.compile(r"^hold\S*$")
MASTER_RE = re.compile(r"^[A-Za-z_]\w*$")


def fail(message):
    print(f"HOLD TABLE FAIL: {message}")
    sys.exit(1)


def read_rows(path, header):
    """Rows of a tab-separated file with a header line and a closing count."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the first line is not the header {' '.join(header)}")
    closing = COUNT_RE.match(lines[-1]) if len(lines) > 1 else None
    if not closing:
        fail(f"{path}: no closing count line '# N cells', so the file may be cut short")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not NAME_RE.match(fields[0]) or not MASTER_RE.match(fields[1]):
            fail(f"{path}, line {number}: unparsed line {line!r}")
        rows.append(fields)
    if int(closing.group(1)) != len(rows):
        fail(f"{path}: closing count {closing.group(1)} but {len(rows)} cells listed")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        duplicate = next(name for name, count in collections.Counter(names).items() if count > 1)
        fail(f"{path}: {duplicate} is listed twice")
    return rows


def stage_of(path):
    name = pathlib.Path(path).name
    if not name.endswith(".hold_cells"):
        fail(f"{path}: a stage list is named STAGE.hold_cells")
    return name[: -len(".hold_cells")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--classes", required=True, help="class of every final hold cell, from hold_cells.tcl")
    parser.add_argument("lists", nargs="+", help="STAGE.hold_cells of each stage in flow order, final last")
    args = parser.parse_args()

    # stage lists
    stages = [stage_of(path) for path in args.lists]
    if len(set(stages)) != len(stages):
        fail(f"a stage is given twice: {' '.join(stages)}")
    listed = {}
    for stage, path in zip(stages, args.lists):
        listed[stage] = dict((name, master) for name, master in read_rows(path, LIST_HEADER))
    final_stage = stages[-1]
    final = listed[final_stage]
    if not final:
        fail(f"no hold cell in the {final_stage} list {args.lists[-1]}")

    # classes
    classes = {}
    for row in read_rows(args.classes, CLASS_HEADER):
        name, master, cell_class, serves, endpoints, startpoints = row[:6]
        served = serves.split(",")
        for known in [cell_class] + served:
            if known not in CLASSES:
                fail(f"{args.classes}: class {known!r} of {name} is not one of {' '.join(CLASSES)}")
        if served != sorted(set(served), key=CLASSES.index) or served[0] != cell_class:
            fail(f"{args.classes}: {name} is classed {cell_class}, not the first by priority of {serves}")
        if not endpoints.isdigit() or not startpoints.isdigit() or int(endpoints) < 1:
            fail(f"{args.classes}: {name} has {endpoints!r} endpoints and {startpoints!r} start points")
        if name not in final:
            fail(f"{args.classes}: {name} has a class but is not in the {final_stage} list")
        if master != final[name]:
            fail(f"{args.classes}: {name} is {master}, but {final[name]} in the {final_stage} list")
        classes[name] = {"class": cell_class, "served": served, "master": master, "launch": row[8],
                         "capture": row[9]}
    unclassed = sorted(set(final) - set(classes))
    if unclassed:
        fail(f"the {final_stage} list holds {len(unclassed)} cells without a class, such as {unclassed[0]}")

    # stage that added each final cell
    added = {}
    for name in final:
        added[name] = next(stage for stage in stages if name in listed[stage])
    removed = collections.Counter()
    for index, stage in enumerate(stages[:-1]):
        earlier = set().union(*(listed[s] for s in stages[:index]))
        removed[stage] = len(set(listed[stage]) - earlier - set(final))

    table = collections.Counter((classes[name]["class"], added[name]) for name in final)
    mixed = collections.Counter(classes[name]["class"] for name in final if len(classes[name]["served"]) > 1)

    # totals, counted a second way from the lists alone
    seen = set()
    for stage in stages:
        new = set(listed[stage]) - seen
        seen |= new
        if sum(table[(c, stage)] for c in CLASSES) != len(new & set(final)):
            fail(f"the {stage} column does not add up to the {len(new & set(final))} final cells first listed there")
    if sum(table.values()) != len(final) or len(classes) != len(final):
        fail(f"the table holds {sum(table.values())} cells, the {final_stage} list {len(final)}")

    masters = sorted({classes[name]["master"] for name in final})
    width = max(len(label) for label in LABELS.values()) + 2
    columns = max(len(stage) for stage in stages) + 2

    def line(label, values, columns=columns):
        return f"{label:{width}s}" + "".join(f"{value:>{columns}}" for value in values)

    print("Inputs")
    for stage, path in zip(stages, args.lists):
        print(f"  {stage:{columns}s}{len(listed[stage]):7d} hold cells  {path}")
    print(f"  {'classes':{columns}s}{len(classes):7d} rows        {args.classes}")
    print()
    print("Hold-repair cells by class and by the stage that added them")
    print(line("class", stages + ["total", "mixed"]))
    for cell_class in CLASSES:
        counts = [table[(cell_class, stage)] for stage in stages]
        print(line(LABELS[cell_class], counts + [sum(counts), mixed[cell_class]]))
    totals = [sum(table[(c, stage)] for c in CLASSES) for stage in stages]
    print(line("total", totals + [sum(totals), sum(mixed.values())]))
    print()

    print("By final master and stage")
    for master in masters:
        counts = [sum(1 for n in final if added[n] == stage and final[n] == master) for stage in stages]
        print(line(master, counts + [sum(counts)]))
    print()
    print("By final master and class")
    wide = max(len(master) for master in masters) + 2
    print(line("class", masters, wide))
    for cell_class in CLASSES:
        print(line(LABELS[cell_class], [sum(1 for n in final if classes[n]["class"] == cell_class
                                            and final[n] == master) for master in masters], wide))
    print()

    print("Mixed cells by the classes that they serve")
    combinations = collections.Counter(",".join(classes[n]["served"]) for n in final if len(classes[n]["served"]) > 1)
    for served, count in sorted(combinations.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {served:40s}{count:7d}")
    if not combinations:
        print("  none")
    print()
    print("Clocks of the example pair, launch to capture")
    for cell_class in ("scan_shift", "crossing"):
        pairs = collections.Counter(f"{classes[n]['launch']} to {classes[n]['capture']}"
                                    for n in final if classes[n]["class"] == cell_class)
        for pair, count in sorted(pairs.items()):
            print(f"  {LABELS[cell_class]:{width}s}{pair:24s}{count:7d}")
    print()
    resized = collections.Counter(added[n] for n in final if listed[added[n]][n] != final[n])
    print("Cells of a stage gone by the final layout: "
          + ", ".join(f"{stage} {removed[stage]}" for stage in stages[:-1]))
    print("Cells of a stage with another master in the final layout: "
          + ", ".join(f"{stage} {resized[stage]}" for stage in stages[:-1]))
    print()
    print("Classes in priority order: " + ", ".join(LABELS[c] for c in CLASSES) + ".")
    print("A cell takes the first class that a pair of its start points and endpoints gives, and is")
    print("counted as mixed when its pairs give more than one. A name that a stage removed and a later")
    print("one used again is counted at its first stage.")


if __name__ == "__main__":
    main()
