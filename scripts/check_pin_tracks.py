#!/usr/bin/env python3
"""Checks that every signal pin of a block lands on a routing track of the
top in each orientation that the integration notes allow.

The top is taken to use the same platform tracks as the block, counted from
its own origin: the start and step of each layer's TRACKS in the block's
DEF. A pin on the west or east edge is reached along its layer's horizontal
tracks, so its y must lie on them; a pin on the north or south edge is
reached along the vertical tracks, so its x must.

In R0 each pin must lie on its own track, so that an origin on a common
multiple of the steps puts every pin on track. A mirror turns a coordinate c
into origin + size - c, so each layer asks for the origin to lie at
2 * start - size modulo its step. The orientation passes when one origin
meets every layer's condition on each axis (Chinese remainder theorem), and
the script prints the origins that do.

Prints PASS or FAIL lines and exits 1 on any FAIL, or on a DEF that it
cannot read.
"""

import argparse
import math
import re
import sys

ORIENTATIONS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}
DEF_ORIENTATION = {"N": 0, "W": 90, "S": 180, "E": 270, "FN": 0, "FS": 180, "FW": 90, "FE": 270}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    x0, y0, x1, y1 = map(int, die.groups())
    if (x0, y0) != (0, 0):
        fail(f"{path}: the die does not start at the origin")
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), set()).add((int(start), int(step)))
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    pins = []
    unread = 0
    for block in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", block) or re.search(r"\+ SPECIAL", block):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not shape or not place:
            unread += 1
            print(f"FAIL pin {name}: no layer shape or placement understood")
            continue
        layer = shape.group(1)
        lx0, ly0, lx1, ly1 = map(int, shape.groups()[1:])
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in DEF_ORIENTATION:
            unread += 1
            print(f"FAIL pin {name}: orientation {orient} not understood")
            continue
        cx, cy = (lx0 + lx1) / 2, (ly0 + ly1) / 2
        angle = DEF_ORIENTATION[orient]
        if orient.startswith("F"):
            cx = -cx
        for _ in range(angle // 90):
            cx, cy = -cy, cx
        pins.append((name, layer, px + cx, py + cy))
    if int(section.group(1)) != len(pins) + unread + len(re.findall(r"\+ USE (?:POWER|GROUND)", section.group(2))):
        print(f"note: {section.group(1)} pins declared, {len(pins)} signal pins read")
    return (x1, y1), tracks, pins, unread


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def solve(conditions):
    """The origins r modulo m that meet every (residue, step), or None."""
    residue, modulus = 0, 1
    for wanted, step in conditions:
        g = math.gcd(modulus, step)
        if (wanted - residue) % g:
            return None
        # step through residue + k * modulus until it meets this condition
        lcm = modulus * step // g
        for k in range(step // g):
            candidate = residue + k * modulus
            if (candidate - wanted) % step == 0:
                residue = candidate % lcm
                break
        modulus = lcm
    return residue, modulus


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--orientations", default="R0,MX,MY,R180")
    args = parser.parse_args()

    (width, height), tracks, pins, unread = read_def(args.def_file)
    if not pins:
        fail(f"{args.def_file}: no signal pins")
    failed = unread
    # per axis: the (layer, start, step) of the pins reached along it
    used = {"x": set(), "y": set()}
    off_track = 0
    for name, layer, x, y in pins:
        edge = edge_of(x, y, width, height)
        axis, coordinate, track_axis = ("y", y, "Y") if edge in ("west", "east") else ("x", x, "X")
        grids = tracks.get((layer, track_axis))
        if not grids or len(grids) != 1:
            print(f"FAIL pin {name}: layer {layer} has {len(grids or [])} {track_axis} track grids in the DEF")
            failed += 1
            continue
        start, step = next(iter(grids))
        used[axis].add((layer, start, step))
        if coordinate != int(coordinate) or (int(coordinate) - start) % step:
            off_track += 1
            if off_track <= 10:
                print(f"FAIL pin {name} on {layer}, {edge} edge: {axis} = {coordinate} is not on a track "
                      f"(start {start}, step {step})")
            failed += 1
    if off_track > 10:
        print(f"FAIL {off_track - 10} more pins off their tracks")
    layers = ", ".join(f"{axis}: " + " ".join(sorted(f"{layer}/{step}" for layer, _, step in used[axis]))
                       for axis in ("x", "y"))
    print(f"PASS {args.def_file} read: {len(pins)} signal pins, die {width} x {height}, layers by axis {layers}"
          if not failed else f"note: {len(pins)} signal pins, layers by axis {layers}")

    for orientation in args.orientations.split(","):
        if orientation not in ORIENTATIONS:
            fail(f"orientation {orientation} not understood")
        flip_x, flip_y = ORIENTATIONS[orientation]
        origins = []
        conflict = None
        for axis, flipped, size in (("x", flip_x, width), ("y", flip_y, height)):
            conditions = [((2 * start - size) % step if flipped else 0, step) for _, start, step in used[axis]]
            solution = solve(conditions)
            if solution is None:
                conflict = (axis, conditions)
                break
            origins.append(f"{axis} = {solution[0]} + k * {solution[1]}")
        if conflict:
            axis, conditions = conflict
            wanted = ", ".join(f"{r} mod {m}" for r, m in conditions)
            print(f"FAIL {orientation}: no origin puts every pin on track along {axis}; the layers want {wanted}")
            failed += 1
        else:
            print(f"PASS {orientation}: every pin on track with the origin at {' and '.join(origins)} (database units)")
    print("PIN TRACKS PASS" if not failed else "PIN TRACKS FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
