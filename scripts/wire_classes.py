#!/usr/bin/env python3
"""Routed wire length of one or more DEFs by net class, layer and SRAM pin group.

The length of a net is the sum of its routed segments, as the sign-off
command measures it, so the totals equal its wire_length_um. A net is
classed by the first rule that it meets: a clock net, a net to a scan input
(SI), a net to an SRAM pin, a net to a port, a net to a hold-repair cell
(named hold*), and the rest.
"""

import argparse
import collections
import re
import sys

CLASSES = ["clock", "scan input", "SRAM pin", "port", "hold cell", "other"]


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    """{net: (class, {layer: um}, SRAM pin group or None)}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no NETS section")
    scale = float(units.group(1))
    nets = {}
    for statement in section.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        name = tokens[1]
        lengths = collections.Counter()
        pins = []
        layer = None
        previous = None
        routing = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                previous = None
                routing = True
                index += 2
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if routing and len(values) in (2, 3):
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None:
                        lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                elif not routing and len(values) == 2:
                    pins.append(tuple(values))
                index = close + 1
                continue
            index += 1
        group = None
        if "+ USE CLOCK" in statement:
            kind = "clock"
        elif any(pin == "SI" for _, pin in pins):
            kind = "scan input"
        elif any("u_macro" in instance for instance, _ in pins):
            kind = "SRAM pin"
            instance, pin = next((i, p) for i, p in pins if "u_macro" in i)
            macro = "report buffer" if "out_bank" in instance else "power store" if "power_store" in instance else "channel store"
            group = macro + " " + pin.split("[")[0]
        elif any(instance == "PIN" for instance, _ in pins):
            kind = "port"
        elif any(instance.startswith("hold") for instance, _ in pins):
            kind = "hold cell"
        else:
            kind = "other"
        nets[name] = (kind, {key: value / scale for key, value in lengths.items()}, group)
    if not nets:
        fail(f"{path} has no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", help="LABEL=PATH of each DEF")
    options = parser.parse_args()
    tables = []
    for entry in options.defs:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"give LABEL=PATH, not {entry}")
        tables.append((label, read_nets(path)))

    labels = [label for label, _ in tables]
    print("Wire length by net class (um)")
    print(f"{'class':<28}" + "".join(f"{label:>14}" for label in labels))
    for kind in CLASSES + ["total"]:
        row = [sum(sum(lengths.values()) for name, (k, lengths, _) in nets.items() if kind in ("total", k))
               for _, nets in tables]
        print(f"{kind:<28}" + "".join(f"{value:>14,.0f}" for value in row))

    layers = sorted({layer for _, nets in tables for _, lengths, _ in nets.values() for layer in lengths})
    print()
    print("Wire length by layer (um)")
    for layer in layers:
        row = [sum(lengths.get(layer, 0.0) for _, lengths, _ in nets.values()) for _, nets in tables]
        print(f"{layer:<28}" + "".join(f"{value:>14,.0f}" for value in row))

    groups = sorted({group for _, nets in tables for _, _, group in nets.values() if group})
    print()
    print("SRAM pin nets by macro and pin group (um)")
    for group in groups:
        row = [sum(sum(lengths.values()) for _, lengths, g in nets.values() if g == group) for _, nets in tables]
        print(f"{group:<28}" + "".join(f"{value:>14,.0f}" for value in row))


if __name__ == "__main__":
    main()
