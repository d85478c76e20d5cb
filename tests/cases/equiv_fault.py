#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist with one AND gate turned into an OR gate.

The equivalence proof must reject the copy (tests/README.rst, section
Equivalence). The gate is the 100th two-input AND in the file, so that the
same netlist always gives the same fault.
"""

import re
import sys

NTH = 100


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    gates = list(re.finditer(r"\bAND2x2_ASAP7_75t_(R|L|SL) (\S+) \(", text))
    if len(gates) < NTH:
        raise SystemExit(f"equiv_fault: {len(gates)} AND2x2 gates in {source}, fewer than {NTH}")
    gate = gates[NTH - 1]
    flavour, name = gate.group(1), gate.group(2)
    text = text[:gate.start()] + f"OR2x2_ASAP7_75t_{flavour} {name} (" + text[gate.end():]
    open(target, "w").write(text)
    print(f"equiv_fault: gate {name} turned from AND2x2 into OR2x2 in {target}")


if __name__ == "__main__":
    main()
