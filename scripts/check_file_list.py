"""Compare a design description's file list with the list that it should hold.

Usage: check_file_list.py DESIGN_JSON FILE...

The speed grade's file list must name exactly the given files, each once, and
no two of them may define the same module. Prints PASS or FAIL with each
difference and exits 1 on any.
"""
import json
import re
import sys


def modules(path):
    with open(path) as handle:
        return re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)


def main():
    if len(sys.argv) < 3:
        print("usage: check_file_list.py DESIGN_JSON FILE...")
        return 1
    listed = json.load(open(sys.argv[1]))["files"]
    expected = sys.argv[2:]
    faults = []
    for name in sorted(set(listed) - set(expected)):
        faults.append(f"listed but not expected: {name}")
    for name in sorted(set(expected) - set(listed)):
        faults.append(f"expected but not listed: {name}")
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        faults.append(f"listed twice: {name}")
    owner = {}
    for name in listed:
        try:
            found = modules(name)
        except OSError as error:
            faults.append(f"unreadable: {name} ({error.strerror})")
            continue
        for module in found:
            if module in owner and owner[module] != name:
                faults.append(f"module {module} in both {owner[module]} and {name}")
            owner.setdefault(module, name)
    for fault in faults:
        print("FAIL", fault)
    if faults:
        return 1
    print(f"PASS file list: {len(listed)} files, {len(owner)} modules, each defined once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
