#!/usr/bin/env python3
"""Writes damaged copies of the hand-off views, one fault each, for the read-back checks to reject."""

import argparse
import re
import sys

import klayout.db as db


def move_pin(source, target, pin, microns):
    """Moves the first rectangle of a pin in the abstract LEF along the y axis, so along a side edge."""
    text = open(source).read()
    block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, re.S)
    if not block:
        sys.exit(f"damage: no pin {pin} in {source}")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = block.group(0).replace(rect.group(0), f"RECT  {x1} {y1 + microns:.3f} {x2} {y2 + microns:.3f} ;", 1)
    open(target, "w").write(text.replace(block.group(0), moved))


def change_direction(source, target, pin, direction):
    """Gives one pin of the abstract LEF another direction."""
    text = open(source).read()
    block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, re.S)
    if not block:
        sys.exit(f"damage: no pin {pin} in {source}")
    statement = re.search(r"DIRECTION (\w+) ;", block.group(0))
    if not statement or statement.group(1) == direction:
        sys.exit(f"damage: pin {pin} has no direction other than {direction}")
    changed = block.group(0).replace(statement.group(0), f"DIRECTION {direction} ;", 1)
    open(target, "w").write(text.replace(block.group(0), changed))


def shrink_outline(source, target, microns):
    """Takes the die area shape of the GDS in by a margin on its right and top edges."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.find_layer(235, 0)
    if layer is None:
        sys.exit(f"damage: no die area layer in {source}")
    shapes = top.shapes(layer)
    margin = round(microns / layout.dbu)
    boxes = [shape.bbox() for shape in shapes.each()]
    shapes.clear()
    for box in boxes:
        shapes.insert(db.Box(box.left, box.bottom, box.right - margin, box.top - margin))
    layout.write(target)


def shift_arc(source, target, pin, picoseconds):
    """Makes the clock-to-output arc of an output pin in the Liberty model earlier, its early and late groups alike."""
    text = open(source).read()
    block = re.search(rf'    pin\("{re.escape(pin)}"\) \{{\n.*?\n    \}}\n', text, re.S)
    if not block:
        sys.exit(f"damage: no pin {pin} in {source}")
    groups = re.findall(r"      timing\(\) \{\n.*?\n      \}\n", block.group(0), re.S)
    arcs = [group for group in groups if "rising_edge" in group]
    if not arcs:
        sys.exit(f"damage: no clock-to-output arc on {pin}")

    def shift(match):
        values = ",".join(f"{float(value) + picoseconds:.2f}" for value in match.group(1).split(","))
        return f'"{values}"'

    for arc in arcs:
        tables = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{.*?\})",
                        lambda table: re.sub(r'"([-0-9.,]+)"', shift, table.group(1)), arc, flags=re.S)
        text = text.replace(arc, tables)
    open(target, "w").write(text)


def drop_net(source, target):
    """Leaves out the first net of the SPEF that has a driver and a load."""
    text = open(source).read()
    for block in re.finditer(r"\*D_NET .*?\*END\n", text, re.S):
        connections = re.search(r"\*CONN\n(.*?)\n\*(?:CAP|RES|END)", block.group(0), re.S)
        if connections and len(re.findall(r"^\*[IP] ", connections.group(1), re.M)) >= 2:
            open(target, "w").write(text[:block.start()] + text[block.end():])
            print(f"damage: dropped {block.group(0).split()[1]}")
            return
    sys.exit(f"damage: no net with a driver and a load in {source}")


def misname(source, target, name, wrong):
    """Misspells one object name of the SDC."""
    text = open(source).read()
    if name not in text:
        sys.exit(f"damage: {name} is not in {source}")
    open(target, "w").write(text.replace(name, wrong, 1))


def drop_symmetry(source, target):
    """Takes the SYMMETRY statement out of the abstract LEF."""
    text = open(source).read()
    damaged, count = re.subn(r"\n  SYMMETRY [^\n]*;", "", text)
    if count != 1:
        sys.exit(f"damage: {count} SYMMETRY statements in {source}")
    open(target, "w").write(damaged)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["move_pin", "change_direction", "drop_symmetry", "shrink_outline", "shift_arc",
                                          "drop_net", "misname"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.fault == "move_pin":
        move_pin(args.source, args.target, "s_ant_tdata[0]", 0.5)
    elif args.fault == "change_direction":
        change_direction(args.source, args.target, "m_beam_tvalid", "INPUT")
    elif args.fault == "drop_symmetry":
        drop_symmetry(args.source, args.target)
    elif args.fault == "shrink_outline":
        shrink_outline(args.source, args.target, 1.0)
    elif args.fault == "shift_arc":
        shift_arc(args.source, args.target, "m_beam_tvalid", -50.0)
    elif args.fault == "drop_net":
        drop_net(args.source, args.target)
    else:
        misname(args.source, args.target, "u_clkdiv.u_bypass/Y", "u_clkdiv.u_bypas/Y")


if __name__ == "__main__":
    main()
