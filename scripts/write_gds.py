#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cell layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are given with full paths, because the technology file
    # names its own relative to the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"write_gds: no cell {args.top} in {args.def_file}")

    # The cells come in as their LEF views; these are emptied and filled
    # from the cell layouts, so that every cell stays one instance.
    library = macro_names(args.lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    black_box = re.compile(args.black_box) if args.black_box else None
    used = set(top.called_cells()) | {top.cell_index()}
    empty = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"write_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # the cell files hold the whole library, of which only the used cells go out
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"write_gds: {args.out} with {len(used)} cells, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
