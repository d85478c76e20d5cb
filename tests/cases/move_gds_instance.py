#!/usr/bin/env python3
"""Copy a GDS with one named cell instance of its top moved one site east.

Usage: move_gds_instance.py IN.gds OUT.gds INSTANCE
"""

import sys

import klayout.db as db

# one site of the kit's rows (asap7sc7p5t)
SITE = 0.054


def main():
    source, target, name = sys.argv[1:4]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    found = [instance for instance in top.each_inst() if instance.property(1) == name]
    if len(found) != 1:
        print(f"{len(found)} instances named {name} in {top.name}")
        return 1
    instance = found[0]
    before = instance.dcplx_trans
    instance.transform(db.Trans(db.Vector(round(SITE / layout.dbu), 0)))
    layout.write(target)
    print(f"moved {name} ({instance.cell.name}) from {before} to {instance.dcplx_trans}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
