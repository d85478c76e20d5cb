#!/usr/bin/env python3
"""Short excerpts of the worst paths of a sign-off run.

Reads the timing reports that the sign-off command leaves in its folder and
prints, for the worst setup path at SS in func, the worst hold path at FF in
func and in scan, and the worst path to or from a port at SS in func, the
startpoint, the endpoint, the slack and the main stages: the clock at the
launching register, the data arrival with its number of cells, the clock at
the capturing register and the margins taken off. The worst port path is
found in the timer's table of every endpoint, and its stages are given where
the report lists that path. A missing report, a report without a path or a
line that cannot be read stops the script with an error.
"""

import argparse
import re
import sys
from pathlib import Path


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


def time_of(line):
    numbers = re.findall(r"-?\d+\.\d+", line)
    if not numbers:
        fail(f"no time in the line '{line.strip()}'")
    return float(numbers[-1])


def summary(lines, source):
    """Startpoint, endpoint, slack and the main stages of one path, in ps."""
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

    arrival_at = next(number for number, line in enumerate(lines) if "data arrival time" in line)
    launch = lines[:arrival_at]
    capture = lines[arrival_at + 1:]
    clock_pins = [number for number, line in enumerate(launch) if re.search(r"/(CLK|clk) \(", line)]
    register_clock = time_of(launch[clock_pins[0]]) if clock_pins else 0.0
    data_lines = launch[clock_pins[0] + 1:] if clock_pins else [line for line in launch if re.search(r"\(in\)|/\w+ \(", line)]
    cells = sum(1 for line in data_lines if re.search(r"/\w+ \(\w+\)\s*$", line) or "(in)" in line)
    capture_pins = [line for line in capture if re.search(r"/(CLK|clk) \(", line)]
    capture_clock = time_of(capture_pins[-1]) if capture_pins else None
    margins = []
    for label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                  "output external delay", "input external delay"):
        for line in lines:
            if line.rstrip().endswith(label):
                numbers = re.findall(r"-?\d+\.\d+", line)
                if len(numbers) < 2:
                    fail(f"no figure in the line '{line.strip()}' of {source}")
                margins.append(f"{label} {1000 * float(numbers[0]):+.1f}")

    pins = [re.search(r"\S+/(\w+) \(", line) for line in launch]
    pins = [found.group(1) for found in pins if found]
    data_pin = f" (pin {pins[-1]})" if pins and "port" not in end.group(1) else ""
    out = [
        f"  startpoint   {start.group(1)}",
        f"  endpoint     {end.group(1)}{data_pin}",
        f"  group        {group.group(1)} ({'setup' if kind.group(1) == 'max' else 'hold'})",
    ]
    if clock_pins:
        out.append(f"  launch clock {1000 * register_clock:.1f} ps at the register")
    out.append(f"  data arrival {1000 * float(arrival.group(1)):.1f} ps, {cells} cells")
    if capture_clock is not None:
        out.append(f"  capture clock {1000 * capture_clock:.1f} ps at the register")
    if margins:
        out.append("  margins      " + ", ".join(margins) + " (ps)")
    out.append(f"  required     {1000 * float(required.group(1)):.1f} ps")
    out.append(f"  slack        {1000 * float(slack.group(1)):+.1f} ps ({slack.group(2)})")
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
        ("Worst setup path, func, SS", timing / "func" / "SS" / "setup.rpt"),
        ("Worst hold path, func, FF", timing / "func" / "FF" / "hold.rpt"),
        ("Worst hold path, scan, FF", timing / "scan" / "FF" / "hold.rpt"),
    ]
    for title, path in cases:
        print()
        print(title)
        print("\n".join(summary(paths_of(read(path), path)[0], path)))

    # The report lists only the worst paths of each group, so the worst port
    # path is found in the timer's table of every endpoint.
    setup = timing / "func" / "SS" / "setup.rpt"
    slack, endpoint, startpoint = worst_port_slack(timing / "func" / "SS" / "sta.tsv")
    print()
    print("Worst port path, setup, func, SS")
    lines = port_path(read(setup), setup, endpoint, startpoint)
    if lines is not None:
        print("\n".join(summary(lines, setup)))
    else:
        print(f"  startpoint   {startpoint}")
        print(f"  endpoint     {endpoint}")
        print(f"  slack        {1000 * slack:+.1f} ps (from the timer's table; the report does not list its stages)")


if __name__ == "__main__":
    main()
