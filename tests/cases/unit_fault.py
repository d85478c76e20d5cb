#!/usr/bin/env python3
"""Writes a copy of a unit's RTL with one operator changed.

The unit proof must reject the copy (tests/README.rst, section Unit proofs
of the speed grade). The first ` + ` on a line that assigns a register or a
net becomes ` - `, so that the same source always gives the same fault.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    for number, line in enumerate(lines):
        if re.search(r"(<=|\bassign\b)", line) and " + " in line:
            lines[number] = line.replace(" + ", " - ", 1)
            break
    else:
        raise SystemExit(f"unit_fault: no assignment with ' + ' in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"unit_fault: line {number + 1} of {source} changed from '+' to '-' in {target}")


if __name__ == "__main__":
    main()
