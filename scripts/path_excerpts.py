#!/usr/bin/env python3
"""Short excerpts of the worst paths of a sign-off run.

Reads the timing reports that the sign-off command leaves in its folder and
prints, for the worst setup path at SS in func, the worst hold path at FF in
func and in scan, and the worst path to or from a port at SS in func, the
startpoint, the endpoint, the slack and the main stages: the clock at the
launching register with its insertion, the data arrival, the clock at the
capturing register and the margins taken off. Setup paths, and hold paths
through at most three cells, also list every stage with its unit, library
cell, delay, arrival and any fanout of 8 or more, and setup paths split the
clock period into data path, skew, margins and slack. The worst port path is
found in the timer's table of every endpoint, and its stages are given where
the report lists that path, or else as the TT report lists it. A missing
report, a report without a path, a line that cannot be read or delays that
do not add up to the times beside them stop the script with an error.
"""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

# The derivatives instantiate the block as u_bse, so their units are one level down.
WRAPPER = "u_bse."
LARGE_FANOUT = 8
NAME_LIMIT = 56

# A time, the one before it and the delay between are each rounded to 0.1 ps.
TOLERANCE = 0.00015

LABELS = re.compile(
    r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|(input|output) external delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold) time|data (arrival|required) time"
)
MARGINS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
           "output external delay", "input external delay")


@dataclass
class Row:
    text: str
    cell: str | None
    delay: float | None
    time: float
    fanout: int | None


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no report {path}")
    return path.read_text()


def paths_of(text, source):
    """The paths of an OpenSTA report, each as its list of lines."""
    blocks = [block for block in re.split(r"(?m)^(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        fail(f"no path in {source}")
    return [block.splitlines() for block in blocks]


def row_of(line, columns, source):
    """One line of a path's table, its figures placed by the column they end in."""
    tokens = list(re.finditer(r"\S+", line))
    figures = {}
    index = 0
    while index < len(tokens) and re.fullmatch(r"-?\d+(\.\d+)?", tokens[index].group()):
        column = columns.get(tokens[index].end())
        if column is None:
            fail(f"cannot read the line '{line.strip()}' of {source}")
        figures[column] = tokens[index].group()
        index += 1
    edge = index < len(tokens) and tokens[index].group() in ("^", "v")
    if edge:
        index += 1
    text = line[tokens[index].start():].strip() if index < len(tokens) else ""

    pin = re.fullmatch(r"(\S+) \((\w+)\)", text)
    if edge and pin:
        text, cell = pin.groups()
    elif LABELS.fullmatch(text):
        cell = None
    else:
        fail(f"cannot read the line '{line.strip()}' of {source}")
    if "Time" not in figures or ("Delay" not in figures and not text.startswith("data ")):
        fail(f"the line '{line.strip()}' of {source} has no delay or time")
    delay = float(figures["Delay"]) if "Delay" in figures else None
    fanout = int(figures["Fanout"]) if "Fanout" in figures else None
    return Row(text, cell, delay, float(figures["Time"]), fanout)


def check_times(rows, total, source):
    time = 0.0
    for row in rows:
        if abs(time + row.delay - row.time) > TOLERANCE:
            fail(f"the delays of a path in {source} do not add up to the time {row.time:.4f} of {row.text}")
        time = row.time
    if abs(time - total) > TOLERANCE:
        fail(f"the delays of a path in {source} do not add up to its total {total:.4f}")


def table_of(lines, source):
    """The rows of a path's table up to the data arrival time and from there
    to the data required time, and whether the table has a fanout column."""
    heading = next((number for number, line in enumerate(lines) if line.rstrip().endswith("Description")), None)
    if heading is None or not lines[heading + 1:heading + 2] or not lines[heading + 1].startswith("---"):
        fail(f"a path in {source} has no table heading")
    columns = {match.end(): match.group() for match in re.finditer(r"\S+", lines[heading])}

    parts, rows = [], []
    for line in lines[heading + 2:]:
        if not line.strip():
            continue
        if line.startswith("---"):
            break
        row = row_of(line, columns, source)
        if row.text in ("data arrival time", "data required time"):
            check_times(rows, row.time, source)
            parts.append((row.text, rows))
            rows = []
        else:
            rows.append(row)
    if [total for total, _ in parts] != ["data arrival time", "data required time"] or rows:
        fail(f"the table of a path in {source} does not end in its arrival and required times")
    return parts[0][1], parts[1][1], "Fanout" in columns.values()


def unit_and_name(pin):
    """The design unit of a pin's cell, and the cell and pin as a stage line shows them."""
    instance, slash, pin_name = pin.rpartition("/")
    if not slash:
        return "-", pin
    wrapped = instance.startswith(WRAPPER)
    levels = instance.removeprefix(WRAPPER).split(".")
    if len(levels) > 1:
        unit = levels.pop(0)
    else:
        unit = WRAPPER.rstrip(".") if wrapped else "-"

    # the register's type suffix ($_DFF_P_) is left to the library cell
    levels[-1] = re.sub(r"\$_\w+$", "", levels[-1])

    # long names lose middle levels, those without an index first
    kept = [True] * len(levels)
    middle = sorted(range(1, len(levels) - 1), key=lambda number: ("[" in levels[number], -number))
    name = ".".join(levels)
    while len(name) > NAME_LIMIT and middle:
        kept[middle.pop(0)] = False
        name = ".".join(level if keep else "" for level, keep in zip(levels, kept))
        name = re.sub(r"\.{2,}", "...", name)
    return unit, f"{name}/{pin_name}"


def clock_line(rows):
    """The launch clock's insertion as one line: its runs of like cells and their delays."""
    groups = []
    for row in rows[1:]:
        if row.cell is None:
            label = row.text.removeprefix("clock ")
        elif row.cell == "in":
            label = f"{row.text} port"
        elif row is rows[-1]:
            label = "wire"
        elif row.cell.startswith("BUF"):
            label = "buffer"
        elif row.cell.startswith("INV"):
            label = "inverter"
        else:
            unit, _ = unit_and_name(row.text)
            label = f"{'gate ' if row.cell.startswith('ICG') else ''}{row.cell} in {unit}"
        instance = row.text.rpartition("/")[0]
        if groups and groups[-1][0] == label:
            groups[-1][1].add(instance)
            groups[-1][2] += row.delay
        else:
            groups.append([label, {instance}, row.delay])
    parts = []
    for label, instances, delay in groups:
        if label in ("buffer", "inverter"):
            label = f"{len(instances)} {label}{'s' if len(instances) > 1 else ''}"
        if abs(delay) >= 0.00005:
            parts.append(f"{label} {1000 * delay:.1f}")
    return " + ".join(parts)


def stage_lines(rows, origin, has_fanout):
    """One line for each stage: unit, cell and pin, library cell, delay, arrival and a large fanout."""
    table = []
    for row in rows:
        if row.cell is None:
            unit, name, cell = "", row.text, ""
        elif row.cell in ("in", "out"):
            unit, name, cell = "-", row.text, "port"
        else:
            (unit, name), cell = unit_and_name(row.text), row.cell
        fanout = str(row.fanout) if row.fanout is not None and row.fanout >= LARGE_FANOUT else ""
        table.append((unit, name, cell, f"{1000 * row.delay:.1f}", f"{1000 * row.time:.1f}", fanout))

    large = any(line[5] for line in table)
    heading = ("unit", "cell/pin", "library cell", "delay", "arrival", "fanout")
    widths = [max(len(line[column]) for line in table + [heading]) for column in range(6)]
    out = []
    for line in [heading] + table:
        text = "  ".join([line[0].ljust(widths[0]), line[1].ljust(widths[1]), line[2].ljust(widths[2]),
                          line[3].rjust(widths[3]), line[4].rjust(widths[4])])
        if large:
            text += "  " + line[5].rjust(widths[5])
        out.append("    " + text.rstrip())

    if not has_fanout:
        note = "the report gives no fanout"
    elif large:
        note = f"fanout given where {LARGE_FANOUT} or more"
    else:
        note = f"no stage drives a fanout of {LARGE_FANOUT} or more"
    out.insert(0, f"  stages       {len(rows)} from {origin} to the endpoint ({note})")
    if any(line[0] == "-" and line[2] != "port" for line in table):
        out.append("    (unit - is a cell named by synthesis or the placer, whose name gives no unit)")
    return out


def summary(lines, source, most_cells=None):
    """Startpoint, endpoint, slack and the main stages of one path, in ps,
    with every stage where the path has at most most_cells cells (None for
    any number)."""
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (.*)$", text, re.M)
    end = re.search(r"^Endpoint: (.*)$", text, re.M)
    group = re.search(r"^Path Group: (.*)$", text, re.M)
    kind = re.search(r"^Path Type: (max|min)$", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    arrival = re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", text, re.M)
    required = re.search(r"^\s*(-?\d+\.\d+)\s+data required time", text, re.M)
    if not (start and end and group and kind and slack and arrival and required):
        fail(f"a path in {source} lacks its startpoint, endpoint, group, type, arrival, required time or slack")
    arrival, required, slack_time = float(arrival.group(1)), float(required.group(1)), float(slack.group(1))
    setup = kind.group(1) == "max"
    if abs((required - arrival if setup else arrival - required) - slack_time) > TOLERANCE:
        fail(f"the slack of a path in {source} is not its required time less its arrival")

    launch, capture, has_fanout = table_of(lines, source)
    start_name = start.group(1).split()[0]
    end_name = end.group(1).split()[0]
    launch_edge = launch[0].time
    capture_edge = capture[0].time

    # launching register's clock pin, if the path starts at a register
    clock_at = next((number for number, row in enumerate(launch)
                     if row.cell is not None and row.text.rpartition("/")[0] == start_name), None)
    if clock_at is not None:
        data_rows = launch[clock_at + 1:]
    else:
        data_rows = [row for row in launch if not (row.cell is None and row.text.startswith("clock "))]
    between = {row.text.rpartition("/")[0] for row in data_rows if row.cell not in (None, "in", "out")}
    between -= {start_name, end_name}

    capture_at = max((number for number, row in enumerate(capture) if row.cell is not None), default=None)
    margins = [row for row in launch + capture if row.cell is None and row.text in MARGINS]

    pins = [row.text.rpartition("/")[2] for row in launch if row.cell is not None and "/" in row.text]
    data_pin = f" (pin {pins[-1]})" if pins and "port" not in end.group(1) else ""
    out = [
        f"  startpoint   {start.group(1)}",
        f"  endpoint     {end.group(1)}{data_pin}",
        f"  group        {group.group(1)} ({'setup' if setup else 'hold'})",
    ]
    if clock_at is not None:
        launch_clock = launch[clock_at].time
        out.append(f"  launch clock {1000 * launch_clock:.1f} ps at the register ({clock_line(launch[:clock_at + 1])})")
    if most_cells is None or len(between) <= most_cells:
        origin = "the launching register" if clock_at is not None else "the input port"
        out += stage_lines(data_rows, origin, has_fanout)
    out.append(f"  data arrival {1000 * arrival:.1f} ps, {len(between)} cells between startpoint and endpoint")
    if capture_at is not None:
        capture_clock = capture[capture_at].time
        reference = capture[capture_at].text
        if reference.rpartition("/")[0] == end_name:
            where = "the register"
        elif "/" not in reference:
            where = f"the port {reference}"
        else:
            where = f"{reference}, the output delay's reference pin"
        out.append(f"  capture clock {1000 * capture_clock:.1f} ps at {where}")
    if margins:
        out.append("  margins      " + ", ".join(f"{row.text} {1000 * row.delay:+.1f}" for row in margins) + " (ps)")
    out.append(f"  required     {1000 * required:.1f} ps")
    out.append(f"  slack        {1000 * slack_time:+.1f} ps ({slack.group(2)})")

    # where the period goes, from launch edge to capture edge
    if setup and clock_at is not None and capture_at is not None:
        skew = (launch_clock - launch_edge) - (capture_clock - capture_edge)
        terms = [("data path", arrival - launch_clock), ("clock skew", skew)]
        terms += [(row.text, -row.delay) for row in capture[capture_at + 1:]]
        terms.append(("slack", slack_time))
        split = f"{terms[0][0]} {1000 * terms[0][1]:.1f}"
        for label, cost in terms[1:]:
            split += f" {'-' if cost < 0 else '+'} {label} {1000 * abs(cost):.1f}"
        out.append(f"  period       {1000 * (capture_edge - launch_edge):.1f} ps = {split}")
    return out


def worst_port_slack(table):
    """(slack, endpoint, startpoint) of the worst setup path to or from a port, from the timer's table."""
    worst = None
    for line in read(table).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 7:
            fail(f"a slack line of {table} has {len(fields)} fields")
        endpoint, startpoint = fields[5], fields[6]
        if "/" in endpoint and "/" in startpoint:
            continue
        entry = (float(fields[4]), endpoint, startpoint)
        worst = entry if worst is None or entry < worst else worst
    if worst is None:
        fail(f"no path to or from a port in {table}")
    return worst


def port_path(text, source, endpoint, startpoint):
    """The report's path between these two points, if the report lists it."""
    port = startpoint if "/" not in startpoint else endpoint
    register = (endpoint if port == startpoint else startpoint).rsplit("/", 1)[0]
    for lines in paths_of(text, source):
        head = "\n".join(lines[:4])
        if f" {port} (" in head and register in head:
            return lines
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="the sign-off run's folder (its --out)")
    parser.add_argument("--run", required=True, help="the run's name, for the heading")
    options = parser.parse_args()
    timing = options.folder / "timing"

    report = options.folder / "report.json"
    if not report.is_file():
        fail(f"no report.json in {options.folder}")
    verdict = re.search(r'"verdict"\s*:\s*"([^"]*)"', report.read_text())
    if not verdict:
        fail(f"no verdict in {report}")

    print(f"Worst paths of run {options.run} (sign-off verdict {verdict.group(1)}), times in ps")
    print(f"Written by scripts/path_excerpts.py from {options.folder}")
    cases = [
        ("Worst setup path, func, SS", timing / "func" / "SS" / "setup.rpt", None),
        ("Worst hold path, func, FF", timing / "func" / "FF" / "hold.rpt", 3),
        ("Worst hold path, scan, FF", timing / "scan" / "FF" / "hold.rpt", 3),
    ]
    for title, path, most_cells in cases:
        print()
        print(title)
        print("\n".join(summary(paths_of(read(path), path)[0], path, most_cells)))

    # The report lists only the worst paths of each group, so the worst port
    # path is found in the timer's table of every endpoint.
    setup = timing / "func" / "SS" / "setup.rpt"
    slack, endpoint, startpoint = worst_port_slack(timing / "func" / "SS" / "sta.tsv")
    print()
    print("Worst port path, setup, func, SS")
    lines = port_path(read(setup), setup, endpoint, startpoint)
    if lines is not None:
        print("\n".join(summary(lines, setup)))
        return
    print(f"  startpoint   {startpoint}")
    print(f"  endpoint     {endpoint}")
    print(f"  slack        {1000 * slack:+.1f} ps (from the timer's table; the report does not list its stages)")

    # Its stages at TT are the same cells, and show where the time goes,
    # though their delays are not those of SS.
    typical = timing / "func" / "TT" / "setup.rpt"
    lines = port_path(read(typical), typical, endpoint, startpoint)
    print()
    if lines is None:
        print("The TT report does not list this path either.")
        return
    print("The same path at TT, as the func TT report lists it (TT delays and slack)")
    print("\n".join(summary(lines, typical)))


if __name__ == "__main__":
    main()
