#!/usr/bin/env python3
"""Compares the port timing of the flat routed design with that of its Liberty model."""

import argparse
import math
import sys


def read_table(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL {path} line {number} is not port, group, figure and value")
            port, group, figure, value = fields
            if figure != "untimed" and value != "none":
                try:
                    value = float(value)
                except ValueError:
                    sys.exit(f"FAIL {path} line {number} has no number: {value}")
                if not math.isfinite(value):
                    sys.exit(f"FAIL {path} line {number} has no finite number: {value}")
            table[(port, figure)] = (group, value)
    if not table:
        sys.exit(f"FAIL {path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--optimism", type=float, required=True,
                        help="ps by which the model may be more optimistic than the flat design at a port")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="ps by which the model may be more pessimistic than the flat design at a port")
    parser.add_argument("--clock-tolerance", type=float, required=True,
                        help="ps either way, for the insertion and the forwarded clock")
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    failures = []
    for key in sorted(set(flat) - set(model)):
        failures.append(f"{key[0]} {key[1]}: in the flat design only")
    for key in sorted(set(model) - set(flat)):
        failures.append(f"{key[0]} {key[1]}: in the model only")

    # worst figure and largest difference by interface and figure
    summary = {}
    extremes = {"optimistic": (0.0, "none"), "pessimistic": (0.0, "none")}
    for key in sorted(set(flat) & set(model)):
        port, figure = key
        group, flat_value = flat[key]
        model_group, model_value = model[key]
        if figure == "untimed":
            if flat_value != model_value:
                failures.append(f"{port}: {flat_value} in the flat design, {model_value} in the model")
            continue
        if (flat_value == "none") != (model_value == "none"):
            failures.append(f"{port} {figure}: {flat_value} in the flat design, {model_value} in the model")
            continue
        if flat_value == "none":
            continue
        # A later setup, hold or latest output and an earlier earliest output
        # are pessimistic, which costs margin at the top but hides no failure.
        difference = model_value - flat_value
        if figure.startswith(("insertion", "forwarded")):
            over = abs(difference) > args.clock_tolerance
        else:
            pessimism = -difference if figure.endswith("_min") else difference
            over = pessimism > args.pessimism or -pessimism > args.optimism
            side = "pessimistic" if pessimism > 0 else "optimistic"
            if abs(pessimism) > extremes[side][0]:
                extremes[side] = (abs(pessimism), f"{port} {figure}")
        if over:
            failures.append(f"{port} {figure}: flat {flat_value:.2f}, model {model_value:.2f}, "
                            f"difference {difference:+.2f} ps")
        entry = summary.setdefault((group, figure), {"count": 0, "worst": None, "largest": None})
        entry["count"] += 1
        later_is_worse = not figure.endswith("_min")
        if entry["worst"] is None or (flat_value > entry["worst"][0]) == later_is_worse:
            entry["worst"] = (flat_value, model_value, port)
        if entry["largest"] is None or abs(difference) > abs(entry["largest"][0]):
            entry["largest"] = (difference, port)

    print(f"{'corner':6} {'interface':10} {'figure':21} {'ports':>5} {'worst flat':>10} {'model':>8} "
          f"{'largest difference':>18}  port")
    for (group, figure), entry in sorted(summary.items()):
        flat_value, model_value, _ = entry["worst"]
        difference, port = entry["largest"]
        print(f"{args.corner:6} {group:10} {figure:21} {entry['count']:5d} {flat_value:10.2f} {model_value:8.2f} "
              f"{difference:+18.2f}  {port}")
    for side, (amount, where) in extremes.items():
        print(f"{args.corner} most {side}: {amount:.2f} ps at {where}")
    for failure in failures:
        print(f"FAIL {args.corner} {failure}")
    if not summary:
        print(f"FAIL {args.corner} nothing to compare")
        return 1
    if failures:
        print(f"FAIL {args.corner}: {len(failures)} figures differ")
        return 1
    print(f"PASS {args.corner}: {sum(e['count'] for e in summary.values())} figures, at most {args.optimism:g} ps "
          f"optimistic and {args.pessimism:g} ps pessimistic at the ports, {args.clock_tolerance:g} ps on the clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
