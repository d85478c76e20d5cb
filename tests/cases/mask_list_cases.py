#!/usr/bin/env python3
"""Writes small GDS pairs (old.gds, new.gds) on the ASAP7 layer numbers for the mask list's tests.

Usage: mask_list_cases.py FOLDER
"""

import os
import sys

import klayout.db as db

TOP = "meerane_bse_1g2"
DBU = 0.00025
SITE = 216

ACTIVE = (11, 0)
FIN = (2, 0)
GATE = (7, 0)
LISD = (17, 0)
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
M2_LABEL = (20, 2)
UNNAMED = (63, 0)


def layout(case):
    result = db.Layout()
    result.dbu = DBU
    top = result.create_cell(TOP)

    # a standard cell with base layers and M1
    cell = result.create_cell("INVx1_ASAP7_75t_R")
    gate_box = db.Box(300, 0, 372, 1080) if case == "base" else db.Box(288, 0, 360, 1080)
    for layer, box in ((ACTIVE, db.Box(0, 108, 648, 972)), (FIN, db.Box(0, 216, 648, 240)),
                       (GATE, gate_box), (M1, db.Box(72, 144, 144, 936))):
        cell.shapes(result.layer(*layer)).insert(box)

    # a via cell, which holds routing only
    via = result.create_cell("VIA_VIA12")
    for layer in (M1, V1, M2):
        via.shapes(result.layer(*layer)).insert(db.Box(-36, -36, 36, 36))

    places = {"u0": 0, "u1": 2160, "u2": 4320}
    if case == "moved":
        places["u1"] += SITE
    for name, x in places.items():
        instance = top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, 0))))
        instance.set_property(1, name)
    for x in (108, 2268, 4428):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(x, 540))))

    # top-level wires, one label and the changes on them
    m2 = top.shapes(result.layer(*M2))
    m2.insert(db.Box(72, 504, 4464, 576))
    label = "net_b" if case == "metal" else "net_a"
    top.shapes(result.layer(*M2_LABEL)).insert(db.Text(label, db.Trans(db.Vector(108, 540))))
    if case in ("metal", "frozen"):
        m2.insert(db.Box(72, 1200, 2000, 1272))
        m2.insert(db.Box(2500, 1200, 4000, 1272))
    if case == "frozen":
        top.shapes(result.layer(*M1)).insert(db.Box(1000, 1400, 1072, 2000))
    if case == "base_added":
        top.shapes(result.layer(*LISD)).insert(db.Box(1000, 1400, 1072, 2000))
    if case == "unnamed":
        top.shapes(result.layer(*UNNAMED)).insert(db.Box(0, 0, 100, 100))
    return result


def main():
    folder = sys.argv[1]
    for case in ("identical", "metal", "moved", "frozen", "base", "base_added", "unnamed", "truncated"):
        os.makedirs(os.path.join(folder, case), exist_ok=True)
        old = os.path.join(folder, case, "old.gds")
        new = os.path.join(folder, case, "new.gds")
        layout("identical").write(old)
        layout(case).write(new)
        if case == "truncated":
            with open(new, "rb") as handle:
                data = handle.read()
            with open(new, "wb") as handle:
                handle.write(data[:len(data) // 2])
    print(f"mask list cases in {folder}")


if __name__ == "__main__":
    main()
