#!/usr/bin/env python3
"""Writes damaged copies of one block's hand-off views, one fault each, for the one-library check to reject."""

import argparse
import os
import re
import sys

import klayout.db as db


def replace_once(source, pattern, replacement):
    text = open(source).read()
    damaged, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"damage: no {pattern} in {source}")
    return damaged


def rename_macro(source, name):
    """Gives the macro of an abstract LEF another name, with its FOREIGN and END lines."""
    old = re.search(r"^MACRO (\S+)", open(source).read(), re.M)
    if not old:
        sys.exit(f"damage: no macro in {source}")
    text = open(source).read()
    for keyword in ("MACRO", "FOREIGN", "END"):
        text = re.sub(rf"^(\s*{keyword}) {re.escape(old.group(1))}\b", rf"\1 {name}", text, flags=re.M)
    return text


def rename_library(source, name):
    return replace_once(source, r"^library \(\S+\)", f"library ({name})")


def add_module(source, name):
    """Appends an empty module of another name, as a netlist written with hierarchy would carry."""
    return open(source).read() + f"\nmodule {name} (core_clk);\n input core_clk;\nendmodule\n"


def truncate(source):
    text = open(source).read()
    return text[:len(text) // 2]


def alter_cell(source, target, name):
    """Moves the first M1 shape of one cell of the GDS by 18 nm along x, which leaves its name as it was."""
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"damage: no cell {name} in {source}")
    metal = layout.find_layer(19, 0)
    shapes = cell.shapes(metal) if metal is not None else None
    if not shapes or shapes.is_empty():
        sys.exit(f"damage: cell {name} has no M1 shape in {source}")
    before = db.Region(shapes)
    shape = next(iter(shapes.each()))
    shape.transform(db.Trans(round(0.018 / layout.dbu), 0))
    if (before ^ db.Region(shapes)).is_empty():
        sys.exit(f"damage: moving the M1 shape of {name} left its layer as it was")
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["rename_macro", "rename_library", "add_module", "truncate", "alter_cell"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("name", nargs="?", help="the new or the damaged name")
    args = parser.parse_args()
    if args.fault != "truncate" and not args.name:
        parser.error(f"{args.fault} needs a name")

    # The target is often a link to the real view, so it is removed first and
    # never written through.
    if os.path.lexists(args.target):
        os.remove(args.target)

    if args.fault == "alter_cell":
        alter_cell(args.source, args.target, args.name)
        return
    if args.fault == "rename_macro":
        text = rename_macro(args.source, args.name)
    elif args.fault == "rename_library":
        text = rename_library(args.source, args.name)
    elif args.fault == "add_module":
        text = add_module(args.source, args.name)
    else:
        text = truncate(args.source)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
