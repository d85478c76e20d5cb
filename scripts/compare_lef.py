#!/usr/bin/env python3
"""Holds the abstract LEF of a drop-in block to the LEF of the block it replaces: outline, pins and obstructions."""

import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

# the most that a drop-in's pin may move, in nm
MAX_TOLERANCE_NM = Decimal("0.5")


class Failure(Exception):
    pass


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.shape = None
        self.ports = 0
        self.rects = {}


class Macro:
    def __init__(self, name):
        self.name = name
        self.foreign = None
        self.statements = {}
        self.pins = {}
        self.obstructions = {}


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Failure(f"{where}: {text} is not a number")


def rectangle(words, where):
    if len(words) != 6 or words[5] != ";":
        raise Failure(f"{where}: unparsed rectangle: {' '.join(words)}")
    x1, y1, x2, y2 = (number(word, where) for word in words[1:5])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def statement(words, length, where):
    """The words of a statement of one line, which must end in a semicolon."""
    if words[-1] != ";" or (length is not None and len(words) != length):
        raise Failure(f"{where}: unparsed line in the macro: {' '.join(words)}")
    return words[1:-1]


def read_lef(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")

    macros = []
    macro = pin = None
    layer = None
    state = "outside"
    for number_of_line, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number_of_line}"
        keyword = words[0]

        # outside a macro only the macro's start is read
        if state == "outside":
            if keyword == "MACRO":
                if len(words) != 2:
                    raise Failure(f"{where}: unparsed line: {line.strip()}")
                macro = Macro(words[1])
                macros.append(macro)
                state = "macro"
            continue

        if state == "macro":
            if keyword == "END" and words[1:] == [macro.name]:
                state = "outside"
            elif keyword == "FOREIGN":
                values = statement(words, None, where)
                if not values:
                    raise Failure(f"{where}: FOREIGN without a name")
                macro.foreign = (values[0], tuple(number(value, where) if index < 2 else value
                                                  for index, value in enumerate(values[1:])))
            elif keyword in ("CLASS", "SYMMETRY"):
                values = statement(words, None, where)
                macro.statements[keyword] = tuple(sorted(values)) if keyword == "SYMMETRY" else tuple(values)
            elif keyword == "SIZE":
                values = statement(words, 5, where)
                if values[1] != "BY":
                    raise Failure(f"{where}: unparsed line in the macro: {line.strip()}")
                macro.statements[keyword] = (number(values[0], where), number(values[2], where))
            elif keyword == "ORIGIN":
                macro.statements[keyword] = tuple(number(value, where) for value in statement(words, 4, where))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    raise Failure(f"{where}: pin {words[1]} twice in macro {macro.name}")
                pin = macro.pins[words[1]] = Pin()
                pin_name = words[1]
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                layer = None
                state = "obs"
            else:
                raise Failure(f"{where}: unparsed line in macro {macro.name}: {line.strip()}")
        elif state == "pin":
            if keyword == "END" and words[1:] == [pin_name]:
                if not pin.rects:
                    raise Failure(f"{where}: pin {pin_name} has no rectangle")
                state = "macro"
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                setattr(pin, keyword.lower(), statement(words, 3, where)[0])
            elif keyword == "PORT" and len(words) == 1:
                pin.ports += 1
                layer = None
                state = "port"
            else:
                raise Failure(f"{where}: unparsed line in pin {pin_name}: {line.strip()}")
        elif state in ("port", "obs"):
            shapes = pin.rects if state == "port" else macro.obstructions
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif keyword == "LAYER":
                layer = statement(words, 3, where)[0]
                shapes.setdefault(layer, [])
            elif keyword == "RECT" and layer is not None:
                shapes[layer].append(rectangle(words, where))
            else:
                place = f"pin {pin_name}" if state == "port" else "the obstructions"
                raise Failure(f"{where}: unparsed line in {place}: {line.strip()}")

    if state != "outside":
        raise Failure(f"{path} ends inside macro {macro.name}")
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    if not macro.pins:
        raise Failure(f"macro {macro.name} in {path} has no pins")
    if "SIZE" not in macro.statements:
        raise Failure(f"macro {macro.name} in {path} gives no size")
    # an absent origin is the origin at 0 0
    macro.statements.setdefault("ORIGIN", (Decimal(0), Decimal(0)))
    return macro


def text_of(rect):
    return " ".join(f"{value:f}" for value in rect)


def near(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def compare_rects(expected, found, tolerance):
    """Pairs each expected rectangle with one found within the tolerance and returns those left on either side."""
    left = list(found)
    missing = []
    for rect in sorted(expected):
        match = next((item for item in left if near(item, rect, tolerance)), None)
        if match is None:
            missing.append(rect)
        else:
            left.remove(match)
    return missing, sorted(left)


def compare(reference, candidate, tolerance):
    failures = []
    names = (reference.name, candidate.name) if reference.name != candidate.name else ("reference", "candidate")

    # macro statements
    for macro in (reference, candidate):
        if macro.foreign is not None and macro.foreign[0] != macro.name:
            failures.append(f"macro {macro.name} names {macro.foreign[0]} in FOREIGN")
    if (reference.foreign is None) != (candidate.foreign is None):
        failures.append(f"FOREIGN is stated in {names[0] if candidate.foreign is None else names[1]} only")
    elif reference.foreign is not None and reference.foreign[1] != candidate.foreign[1]:
        failures.append(f"FOREIGN {' '.join(map(str, reference.foreign[1]))} in {names[0]}, "
                        f"{' '.join(map(str, candidate.foreign[1]))} in {names[1]}")
    def show(values):
        return " ".join(map(str, values)) if values is not None else "none"

    for keyword in ("SIZE", "CLASS", "ORIGIN", "SYMMETRY"):
        first, second = reference.statements.get(keyword), candidate.statements.get(keyword)
        if first != second:
            failures.append(f"{keyword} {show(first)} in {names[0]}, {show(second)} in {names[1]}")

    # pins
    compared = 0
    for name in sorted(set(reference.pins) | set(candidate.pins)):
        if name not in candidate.pins or name not in reference.pins:
            failures.append(f"pin {name} is in {names[0] if name in reference.pins else names[1]} only")
            continue
        first, second = reference.pins[name], candidate.pins[name]
        for field in ("direction", "use", "shape"):
            if getattr(first, field) != getattr(second, field):
                failures.append(f"pin {name} {field} {getattr(first, field)} in {names[0]}, "
                                f"{getattr(second, field)} in {names[1]}")
        if first.ports != second.ports:
            failures.append(f"pin {name} has {first.ports} ports in {names[0]}, {second.ports} in {names[1]}")
        for layer in sorted(set(first.rects) | set(second.rects)):
            expected, found = first.rects.get(layer, []), second.rects.get(layer, [])
            compared += len(expected)
            missing, extra = compare_rects(expected, found, tolerance)
            for old, new in zip(missing, extra):
                failures.append(f"pin {name} {layer} RECT {text_of(old)} in {names[0]}, {text_of(new)} in {names[1]}")
            for rect in missing[len(extra):]:
                failures.append(f"pin {name} {layer} RECT {text_of(rect)} in {names[0]} only")
            for rect in extra[len(missing):]:
                failures.append(f"pin {name} {layer} RECT {text_of(rect)} in {names[1]} only")

    # obstruction layers
    for layer in sorted(set(reference.obstructions) ^ set(candidate.obstructions)):
        failures.append(f"obstructions on {layer} in {names[0] if layer in reference.obstructions else names[1]} only")
    return failures, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the block that is replaced")
    parser.add_argument("candidate", help="LEF of the drop-in")
    parser.add_argument("--tolerance-nm", type=Decimal, default=Decimal(0),
                        help=f"largest coordinate difference taken as equal, at most {MAX_TOLERANCE_NM} nm")
    args = parser.parse_args()
    if not 0 <= args.tolerance_nm <= MAX_TOLERANCE_NM:
        raise Failure(f"a tolerance of {args.tolerance_nm} nm is outside 0 to {MAX_TOLERANCE_NM} nm")

    reference = read_lef(args.reference)
    candidate = read_lef(args.candidate)
    failures, compared = compare(reference, candidate, args.tolerance_nm / 1000)
    rect_count = sum(len(rects) for pin in candidate.pins.values() for rects in pin.rects.values())
    print(f"reference: {reference.name}, {len(reference.pins)} pins, "
          f"obstructions on {' '.join(sorted(reference.obstructions)) or 'no layer'}")
    print(f"candidate: {candidate.name}, {len(candidate.pins)} pins, {rect_count} pin rectangles")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL LEF comparison: {len(failures)} differences of {candidate.name} from {reference.name}")
        return 1
    match = "exactly" if args.tolerance_nm == 0 else f"within {args.tolerance_nm} nm"
    print(f"PASS LEF comparison: {candidate.name} against {reference.name}, {len(candidate.pins)} pins and "
          f"{compared} rectangles agree {match}, outline and {len(candidate.obstructions)} obstruction layers the same")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
