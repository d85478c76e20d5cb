#!/usr/bin/env python3
"""Holds the abstract LEF and the GDS of the block to the outline and pins of its final DEF."""

import argparse
import re
import sys

import klayout.db as db

# rotation in quarter turns and mirror at the x axis, for the DEF orientations
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False), "FN": (2, True), "FS": (0, True)}


class Failure(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    """Die box, pins as {name: (direction, use, {(layer, box)})} and components by master, in DEF units."""
    tokens = tokens_of(path)
    units = die = None
    pins = {}
    masters = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            units = int(tokens[index + 3])
        elif token == "DIEAREA":
            numbers = []
            index += 1
            while tokens[index] != ";":
                if tokens[index] not in "()":
                    numbers.append(int(tokens[index]))
                index += 1
            if len(numbers) != 4:
                raise Failure("the DEF die area is not a rectangle given by two corners")
            die = db.Box(*numbers)
        elif token == "PINS":
            index = read_def_pins(tokens, index + 3, pins)
            continue
        elif token == "COMPONENTS":
            index += 3
            while tokens[index] != "END":
                statement = []
                while tokens[index] != ";":
                    statement.append(tokens[index])
                    index += 1
                index += 1
                masters[statement[2]] = masters.get(statement[2], 0) + 1
            index += 2
            continue
        index += 1
    if units is None or die is None or not pins:
        raise Failure(f"{path} lacks its units, die area or pins")
    return units, die, pins, masters


def read_def_pins(tokens, index, pins):
    while tokens[index] != "END":
        statement = []
        while tokens[index] != ";":
            statement.append(tokens[index])
            index += 1
        index += 1
        name = statement[1]
        direction = use = None
        shapes = set()
        pending = []
        position = 2
        while position < len(statement):
            word = statement[position]
            if word == "DIRECTION":
                direction = statement[position + 1]
            elif word == "USE":
                use = statement[position + 1]
            elif word == "LAYER":
                layer = statement[position + 1]
                numbers = [int(value) for value in statement[position + 2:position + 10] if value not in "()"]
                pending.append((layer, db.Box(*numbers[:4])))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(statement[position + 2]), int(statement[position + 3]), statement[position + 5]
                if orientation not in ORIENTATIONS:
                    raise Failure(f"pin {name} has an orientation, {orientation}, that this check does not take")
                move = db.Trans(*ORIENTATIONS[orientation], x, y)
                shapes.update((layer, move * box) for layer, box in pending)
                pending = []
            elif word == "POLYGON":
                raise Failure(f"pin {name} has a polygon, which this check does not take")
            position += 1
        if pending or not shapes:
            raise Failure(f"pin {name} has no placed shape in the DEF")
        pins[name] = (direction, use, shapes)
    return index + 2


def read_lef(path, units):
    """Macro size and origin, pins and obstructions of the abstract, in DEF units."""
    tokens = tokens_of(path)

    def value(text):
        return round(float(text) * units)

    macros = [tokens[index + 1] for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, not one")
    size = origin = None
    symmetry = set()
    pins = {}
    obstructions = set()
    index = tokens.index("MACRO") + 2
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            size = (value(tokens[index + 1]), value(tokens[index + 3]))
        elif token == "ORIGIN":
            origin = (value(tokens[index + 1]), value(tokens[index + 2]))
        elif token == "SYMMETRY":
            end = tokens.index(";", index)
            symmetry = set(tokens[index + 1:end])
            index = end
        elif token in ("PIN", "OBS"):
            name = tokens[index + 1] if token == "PIN" else None
            direction = use = layer = None
            shapes = set()
            index += 2 if token == "PIN" else 1
            while not (tokens[index] == "END" and (name is None or tokens[index + 1] == name)):
                word = tokens[index]
                if word == "DIRECTION":
                    direction = tokens[index + 1]
                elif word == "USE":
                    use = tokens[index + 1]
                elif word == "LAYER":
                    layer = tokens[index + 1]
                elif word == "RECT":
                    numbers = tokens[index + 1:index + 5]
                    if numbers[0] == "MASK":
                        numbers = tokens[index + 3:index + 7]
                    shapes.add((layer, db.Box(*[value(number) for number in numbers])))
                elif word in ("POLYGON", "PATH"):
                    raise Failure(f"{name or 'OBS'} in {path} has a {word.lower()}, which this check does not take")
                index += 1
            if name is None:
                obstructions = shapes
                index += 1
            else:
                pins[name] = (direction, use, shapes)
                index += 2
            continue
        elif token == "END" and tokens[index + 1] == macros[0]:
            break
        index += 1
    if size is None:
        raise Failure(f"{path} gives no size for {macros[0]}")
    return macros[0], size, origin or (0, 0), symmetry, pins, obstructions


def layer_map(technology):
    """GDS layer and datatype of each LEF layer's pins and labels, and of the die area, from the KLayout technology."""
    try:
        with open(technology) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {technology}: {error}")
    mapping = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if "DIEAREA" not in mapping:
        raise Failure(f"{technology} maps no die area layer")
    return mapping


def read_gds(path, top_name, mapping, units):
    """Die box, labelled pin shapes by name and the cells below the top, in DEF units."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    scale = db.CplxTrans(layout.dbu * units)

    def shapes_on(name):
        if name not in mapping:
            return []
        index = layout.find_layer(*mapping[name])
        return [] if index is None else list(top.shapes(index).each())

    outline = [scale * shape.bbox() for shape in shapes_on("DIEAREA") if not shape.is_text()]
    if len(outline) != 1:
        raise Failure(f"{path} has {len(outline)} die area shapes on {mapping['DIEAREA']}, not one")
    pins = {}
    unlabelled = {}
    for layer in sorted({name[:-4] for name in mapping if name.endswith(".PIN")}):
        boxes = [(scale * shape.bbox()).to_itype(1) for shape in shapes_on(layer + ".PIN") if not shape.is_text()]
        claimed = set()
        for text in shapes_on(layer + ".LABEL"):
            if not text.is_text():
                continue
            place = text.text_trans.disp
            at = db.Point(round(place.x * layout.dbu * units), round(place.y * layout.dbu * units))
            holders = [box for box in boxes if box.contains(at)]
            if not holders:
                raise Failure(f"label {text.text_string} on {layer} lies on no pin shape")
            for box in holders:
                pins.setdefault(text.text_string, set()).add((layer, box))
                claimed.add(box)
        unlabelled[layer] = [box for box in boxes if box not in claimed]
    cells = {}
    for instance in top.each_inst():
        name = instance.cell.name
        cells.setdefault(name, [0, instance.cell.is_empty()])[0] += 1
    return outline[0].to_itype(1), pins, unlabelled, cells


def same_box(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(
        (first.left, first.bottom, first.right, first.top), (second.left, second.bottom, second.right, second.top)))


def same_shapes(expected, found, tolerance):
    """Every expected shape matched by one found shape on the same layer, and nothing more."""
    left = list(found)
    for layer, box in expected:
        match = next((item for item in left if item[0] == layer and same_box(item[1], box, tolerance)), None)
        if match is None:
            return False
        left.remove(match)
    return not left


def edge_of(box, die):
    sides = [side for side, touches in (("west", box.left == die.left), ("east", box.right == die.right),
                                        ("south", box.bottom == die.bottom), ("north", box.top == die.top)) if touches]
    return "+".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--blocked-layers", required=True, help="layers that the obstructions must cover, such as M1-M7")
    parser.add_argument("--tolerance-nm", type=float, required=True)
    parser.add_argument("--symmetry", required=True, help="the symmetry that the abstract must state, such as 'X Y'")
    args = parser.parse_args()

    failures = []
    units, die, def_pins, masters = read_def(args.def_file)
    tolerance = round(args.tolerance_nm * units / 1000)
    macro, size, origin, symmetry, lef_pins, obstructions = read_lef(args.lef, units)
    mapping = layer_map(args.technology)
    gds_die, gds_pins, unlabelled, cells = read_gds(args.gds, args.top, mapping, units)

    # outline
    lef_die = db.Box(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    width, height = die.width() / units, die.height() / units
    if macro != args.top:
        failures.append(f"the LEF macro is {macro}, not {args.top}")
    if symmetry != set(args.symmetry.split()):
        failures.append(f"the LEF states symmetry {' '.join(sorted(symmetry)) or 'none'}, not {args.symmetry}")
    for view, box in (("LEF", lef_die), ("GDS", gds_die)):
        if not same_box(box, die, tolerance):
            failures.append(f"{view} outline {box.width() / units:.3f} x {box.height() / units:.3f} um at "
                            f"({box.left / units:.3f}, {box.bottom / units:.3f}) against the DEF's {width:.3f} x {height:.3f} um")
    print(f"outline: DEF {width:.3f} x {height:.3f} um, LEF {lef_die.width() / units:.3f} x {lef_die.height() / units:.3f}, "
          f"GDS {gds_die.width() / units:.3f} x {gds_die.height() / units:.3f}")

    # pins
    edges = {}
    for name, (direction, use, shapes) in sorted(def_pins.items()):
        supply = use in ("POWER", "GROUND")
        if supply and any(layer != args.supply_layer for layer, _ in shapes):
            failures.append(f"supply pin {name} has shapes off {args.supply_layer} in the DEF")
        if name not in lef_pins:
            failures.append(f"pin {name} is missing from the LEF")
        else:
            lef_direction, lef_use, lef_shapes = lef_pins[name]
            if (lef_direction, lef_use) != (direction, use):
                failures.append(f"pin {name} is {lef_direction} {lef_use} in the LEF, {direction} {use} in the DEF")
            if not same_shapes(shapes, lef_shapes, tolerance):
                failures.append(f"pin {name} has {sorted(str(s) for s in lef_shapes)} in the LEF, "
                                f"{sorted(str(s) for s in shapes)} in the DEF")
        if supply:
            # The GDS labels one strap of each supply, and the other straps are unlabelled pin shapes.
            labelled = gds_pins.get(name, set())
            spare = {(layer, box) for layer, boxes in unlabelled.items() for box in boxes}
            if not labelled or not labelled <= shapes or not shapes <= labelled | spare:
                failures.append(f"supply pin {name} has no labelled strap, or straps that differ, in the GDS")
            for layer, box in shapes:
                if box in unlabelled.get(layer, []):
                    unlabelled[layer].remove(box)
        else:
            if not same_shapes(shapes, gds_pins.get(name, set()), tolerance):
                failures.append(f"pin {name} has {sorted(str(s) for s in gds_pins.get(name, set()))} in the GDS, "
                                f"{sorted(str(s) for s in shapes)} in the DEF")
            for layer, box in shapes:
                edges.setdefault((layer, edge_of(box, die)), []).append(name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is in the LEF only")
    for name in sorted(set(gds_pins) - set(def_pins)):
        failures.append(f"label {name} is in the GDS only")
    for layer, boxes in sorted(unlabelled.items()):
        if boxes:
            failures.append(f"{len(boxes)} pin shapes on {layer} in the GDS carry no label and no supply")
    signal = [name for name, (_, use, _) in def_pins.items() if use not in ("POWER", "GROUND")]
    print(f"signal pins: {len(signal)} in the DEF, by layer and edge: "
          + ", ".join(f"{layer} {edge} {len(names)}" for (layer, edge), names in sorted(edges.items())))
    for layer_edge, names in sorted(edges.items()):
        if layer_edge[1] == "inside":
            failures.append(f"pins {', '.join(names[:5])} on {layer_edge[0]} touch no edge of the die")
    supplies = {name: len(shapes) for name, (_, use, shapes) in def_pins.items() if use in ("POWER", "GROUND")}
    print("supply pins: " + ", ".join(f"{name} {count} straps on {args.supply_layer}" for name, count in sorted(supplies.items())))
    if set(supplies) != {"VDD", "VSS"}:
        failures.append(f"the supply pins are {sorted(supplies)}, not VDD and VSS")

    # obstructions
    first, last = args.blocked_layers.split("-")
    prefix = re.match(r"\D+", first).group(0)
    blocked = [f"{prefix}{level}" for level in range(int(first[len(prefix):]), int(last[len(prefix):]) + 1)]
    for layer in blocked:
        cover = db.Region([box for shape_layer, box in obstructions if shape_layer == layer])
        if not (db.Region(die) - cover).is_empty():
            failures.append(f"the LEF obstructions leave part of the die open on {layer}")
    supply_shapes = db.Region([box for _, use, shapes in def_pins.values() if use in ("POWER", "GROUND")
                               for layer, box in shapes])
    over_supply = db.Region([box for layer, box in obstructions if layer == args.supply_layer]) & supply_shapes
    if not over_supply.is_empty():
        failures.append(f"the LEF obstructions cover the supply pins on {args.supply_layer}")
    print(f"obstructions: {', '.join(sorted({layer for layer, _ in obstructions}))}")

    # cells of the GDS
    for name, count in sorted(masters.items()):
        if name in cells and cells[name][0] != count:
            failures.append(f"{name}: {count} in the DEF, {cells[name][0]} in the GDS")
    empty = [f"{name} x{count}" for name, (count, is_empty) in sorted(cells.items()) if is_empty]
    if empty:
        print(f"empty cells in the GDS: {', '.join(empty)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL abstract and GDS: {len(failures)} differences from the DEF")
        return 1
    print(f"PASS abstract and GDS: outline, {len(signal)} signal pins and {len(supplies)} supplies agree with the DEF "
          f"within {args.tolerance_nm:g} nm, obstructions cover {args.blocked_layers}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
