#!/usr/bin/env python3
"""Reads the hand-off views of several blocks into one library with the kit and reports every name that collides."""

import argparse
import gzip
import os
import re
import sys

import klayout.db as db

LEF_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
LEF_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
VERILOG_DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign", "parameter",
                        "localparam", "defparam", "specify"}


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def skip_to(tokens, position, sequence, path):
    length = len(sequence)
    while position + length <= len(tokens):
        if tokens[position:position + length] == sequence:
            return position + length
        position += 1
    raise Failure(f"cannot parse {path}: no {' '.join(sequence)} before the end of the file")


def read_lef(path):
    """Names of the macros that a LEF defines."""
    tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|\S+', read_text(path)) if not token.startswith("#")]
    macros = set()
    position = 0
    while True:
        if position >= len(tokens):
            raise Failure(f"cannot parse {path}: no END LIBRARY")
        keyword = tokens[position]
        if keyword == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            return macros
        if keyword == "MACRO":
            name = tokens[position + 1]
            if name in macros:
                raise Failure(f"cannot parse {path}: macro {name} twice in one file")
            macros.add(name)
            position = skip_macro(tokens, position + 2, name, path)
        elif keyword in LEF_NAMED_BLOCKS:
            position = skip_to(tokens, position + 2, ["END", tokens[position + 1]], path)
        elif keyword in LEF_SECTIONS:
            position = skip_to(tokens, position + 1, ["END", keyword], path)
        else:
            position = skip_to(tokens, position, [";"], path)


def skip_macro(tokens, position, name, path):
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "END":
            if tokens[position + 1:position + 2] != [name]:
                raise Failure(f"cannot parse {path}: END {tokens[position + 1:position + 2]} inside macro {name}")
            return position + 2
        if keyword == "PIN":
            position = skip_to(tokens, position + 2, ["END", tokens[position + 1]], path)
        elif keyword == "OBS":
            position = skip_to(tokens, position + 1, ["END"], path)
        else:
            position = skip_to(tokens, position, [";"], path)
    raise Failure(f"cannot parse {path}: macro {name} has no END")


def read_liberty(path):
    """Library name and cell names of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    if text.count("{") != text.count("}"):
        raise Failure(f"cannot parse {path}: {text.count('{')} opening and {text.count('}')} closing braces")
    libraries = re.findall(r'^\s*library\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', text, re.M)
    if len(libraries) != 1:
        raise Failure(f"cannot parse {path}: {len(libraries)} library groups")
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', text, re.M)
    if not cells:
        raise Failure(f"cannot parse {path}: no cell")
    if len(set(cells)) != len(cells):
        raise Failure(f"cannot parse {path}: a cell is defined twice in one file")
    return libraries[0], set(cells)


def read_netlist(path):
    """Modules of a structural Verilog netlist as {module: {cell type: instances}}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", text)
    modules = {}
    position = 0

    def balanced(position):
        depth = 0
        while position < len(tokens):
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
        raise Failure(f"cannot parse {path}: unbalanced parentheses")

    while position < len(tokens):
        if tokens[position] != "module":
            raise Failure(f"cannot parse {path}: {tokens[position]} outside a module")
        name = tokens[position + 1]
        if name in modules:
            raise Failure(f"cannot parse {path}: module {name} twice in one file")
        position = skip_to(tokens, position + 2, [";"], path)
        instances = {}
        while True:
            if position >= len(tokens):
                raise Failure(f"cannot parse {path}: module {name} has no endmodule")
            keyword = tokens[position]
            if keyword == "endmodule":
                position += 1
                break
            if keyword in VERILOG_DECLARATIONS:
                position = skip_to(tokens, position, [";"], path)
                continue
            cell_type = keyword
            position += 1
            if tokens[position] == "#":
                position = balanced(position + 1)
            position += 1
            if tokens[position] == "[":
                position = skip_to(tokens, position, ["]"], path)
            if tokens[position] != "(":
                raise Failure(f"cannot parse {path}: {cell_type} {tokens[position - 1]} is not an instance")
            position = balanced(position)
            if tokens[position] != ";":
                raise Failure(f"cannot parse {path}: no ; after an instance of {cell_type}")
            position += 1
            instances[cell_type] = instances.get(cell_type, 0) + 1
        modules[name] = instances
    if not modules:
        raise Failure(f"cannot parse {path}: no module")
    return modules


def read_gds(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        raise Failure(f"cannot parse {path}: no cell")
    return layout


def flat_content(layout, cell, scale):
    """Merged shapes and texts of a cell with its children, by layer and datatype, in units of the finest grid."""
    content = {}
    magnify = db.ICplxTrans(scale)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index)).transformed(magnify)
        region.merge()
        texts = db.Texts(cell.begin_shapes_rec(index)).transformed(magnify)
        texts = sorted((text.string, text.x, text.y) for text in texts.each())
        if not region.is_empty() or texts:
            content[(info.layer, info.datatype)] = (region, texts)
    return content


def difference(first, second):
    """The first layer on which two flattened cells differ, or None."""
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            return f"layer {key[0]}/{key[1]} in one only"
        if not (first[key][0] ^ second[key][0]).is_empty():
            return f"shapes on layer {key[0]}/{key[1]}"
        if first[key][1] != second[key][1]:
            return f"texts on layer {key[0]}/{key[1]}"
    return None


def count(number):
    return f"{number:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", action="append", required=True, metavar="NAME=FOLDER",
                        help="a block and the folder of its views")
    parser.add_argument("--corner", action="append", default=[], help="corner of the Liberty views, such as ss")
    parser.add_argument("--kit-lef", action="append", default=[])
    parser.add_argument("--kit-liberty", action="append", default=[])
    parser.add_argument("--kit-gds", action="append", default=[])
    args = parser.parse_args()

    blocks = {}
    for block in args.block:
        name, _, folder = block.partition("=")
        if not folder:
            parser.error(f"--block {block} names no folder")
        blocks[name] = folder
    if len(blocks) < 2 or not args.corner or not args.kit_lef:
        parser.error("give at least two blocks, a corner and the kit's LEF")

    findings = []
    errors = []

    def read(reader, path):
        try:
            return reader(path)
        except Failure as error:
            errors.append(str(error))
            return None

    # every view of every block, then the kit's
    block_lefs = {name: read(read_lef, f"{folder}/{name}.lef") for name, folder in blocks.items()}
    block_liberty = {(name, corner): read(read_liberty, f"{folder}/{name}_{corner}.lib")
                     for name, folder in blocks.items() for corner in args.corner}
    block_netlists = {name: read(read_netlist, f"{folder}/{name}.v") for name, folder in blocks.items()}
    block_gds = {name: read(read_gds, f"{folder}/{name}.gds") for name, folder in blocks.items()}
    kit_lefs = {path: read(read_lef, path) for path in args.kit_lef}
    kit_liberty = {path: read(read_liberty, path) for path in args.kit_liberty}
    kit_gds = {path: read(read_gds, path) for path in args.kit_gds}
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print(f"FAIL {len(errors)} of the views could not be read, nothing was compared")
        return 1

    # names of each block across its own views
    for name in blocks:
        netlist = block_netlists[name]
        instantiated = {cell_type for instances in netlist.values() for cell_type in instances}
        views = {
            "LEF macros": sorted(block_lefs[name]),
            "netlist top modules": sorted(set(netlist) - instantiated),
            "GDS top cells": sorted(cell.name for cell in block_gds[name].top_cells()),
        }
        for corner in args.corner:
            views[f"{corner.upper()} Liberty cells"] = sorted(block_liberty[(name, corner)][1])
        for view, names in views.items():
            if names != [name]:
                findings.append(f"{name}: {view} are {', '.join(names) or 'none'}, not {name} alone")

    # LEF
    definitions = {}
    for path, macros in kit_lefs.items():
        for macro in macros:
            definitions.setdefault(macro, []).append(os.path.basename(path))
    kit_cells = set(definitions)
    for name, macros in block_lefs.items():
        for macro in macros:
            definitions.setdefault(macro, []).append(f"{name}.lef")
    for macro, files in sorted(definitions.items()):
        if len(files) > 1:
            findings.append(f"LEF macro {macro} is defined in {' and '.join(files)}")
    print(f"LEF: {len(kit_lefs) + len(blocks)} files, {count(len(definitions))} macro names, "
          f"{sum(len(macros) for macros in block_lefs.values())} of them from the blocks")

    # Liberty
    libraries = {}
    cells = {}
    for library, library_cells in kit_liberty.values():
        libraries.setdefault(library, set()).add("kit")
        for cell in library_cells:
            kit_cells.add(cell)
    for (name, corner), (library, library_cells) in block_liberty.items():
        libraries.setdefault(library, set()).add(f"{name}_{corner}.lib")
        for cell in library_cells:
            cells.setdefault(cell, set()).add(name)
    for library, files in sorted(libraries.items()):
        if len(files) > 1:
            findings.append(f"Liberty library {library} is named in {' and '.join(sorted(files))}")
    for cell, owners in sorted(cells.items()):
        if len(owners) > 1:
            findings.append(f"Liberty cell {cell} is defined by {' and '.join(sorted(owners))}")
        if cell in kit_cells:
            findings.append(f"Liberty cell {cell} of {' and '.join(sorted(owners))} is named as a kit cell")
    block_libraries = sorted({library for library, _ in block_liberty.values()})
    print(f"Liberty: {len(block_liberty)} block files with libraries {', '.join(block_libraries)} and "
          f"{len(cells)} cell names, against {len(kit_liberty)} kit files with {count(len(kit_cells))} cell names "
          f"in LEF and Liberty")

    # netlists
    modules = {}
    summaries = []
    for name, netlist in block_netlists.items():
        instances = sum(sum(cell_types.values()) for cell_types in netlist.values())
        cell_types = {cell_type for cell_types in netlist.values() for cell_type in cell_types}
        shape = "flat" if len(netlist) == 1 else f"{len(netlist)} modules"
        summaries.append(f"{name} {shape}, {count(instances)} instances of {len(cell_types)} cell types")
        for module in netlist:
            modules.setdefault(module, []).append(name)
            if module in kit_cells:
                findings.append(f"netlist module {module} of {name} is named as a kit cell")
        for cell_type in sorted(cell_types - set(netlist) - kit_cells):
            findings.append(f"netlist of {name} instantiates {cell_type}, defined neither there nor in the kit")
    for module, owners in sorted(modules.items()):
        if len(owners) > 1:
            findings.append(f"netlist module {module} is defined in both {' and '.join(owners)}")
    print(f"netlists: {'; '.join(summaries)}; {len(modules)} module names")

    # GDS
    # Cells are compared flattened, merged layer by layer and with their
    # texts, because the SoC's merge keeps one cell of each name whatever its
    # hierarchy below. Cells equal in geometry but built differently pass.
    layouts = list(block_gds.values()) + list(kit_gds.values())
    finest = min(layout.dbu for layout in layouts)
    kit_layout_cells = {}
    for layout in kit_gds.values():
        for cell in layout.each_cell():
            kit_layout_cells.setdefault(cell.name, (layout, cell))
    flattened = {}

    def content(layout, cell):
        key = (id(layout), cell.cell_index())
        if key not in flattened:
            flattened[key] = flat_content(layout, cell, layout.dbu / finest)
        return flattened[key]

    names = list(block_gds)
    shared = identical = empty = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            first_layout, second_layout = block_gds[first], block_gds[second]
            for cell in first_layout.each_cell():
                other = second_layout.cell(cell.name)
                if other is None:
                    continue
                shared += 1
                found = difference(content(first_layout, cell), content(second_layout, other))
                if found:
                    findings.append(f"GDS cell {cell.name} differs between {first} and {second} ({found})")
                else:
                    identical += 1
                    empty += cell.is_empty() and other.is_empty()
    kit_named = kit_identical = 0
    for name, layout in block_gds.items():
        for cell in layout.each_cell():
            if cell.name not in kit_layout_cells:
                continue
            kit_named += 1
            found = difference(content(layout, cell), content(*kit_layout_cells[cell.name]))
            if found:
                findings.append(f"GDS cell {cell.name} of {name} differs from the kit's layout ({found})")
            else:
                kit_identical += 1
    sizes = ", ".join(f"{count(layout.cells())} in {name}" for name, layout in block_gds.items())
    print(f"GDS: cells {sizes}; {shared} names shared, {identical} identical ({empty} of them empty in both); "
          f"{kit_named} block cells named as kit layouts, {kit_identical} identical to the kit's")

    for finding in findings:
        print(f"FAIL {finding}")
    together = " and ".join(blocks)
    if findings:
        print(f"FAIL {len(findings)} findings in one library of {together} with the kit")
        return 1
    print(f"PASS one library of {together} with the kit, no name collides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
