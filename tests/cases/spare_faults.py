#!/usr/bin/env python3
"""Copy a DEF and its spare record with one fault, for the spare report's
failing cases.

Usage: spare_faults.py FAULT DEF RECORD OUT

Writes OUT.def, OUT.tsv and OUT.expect, the pattern of the finding that the
report must print for the fault.
"""

import fnmatch
import re
import sys

TIE_HIGH = "*metal_rev*u_tie_high"
SPECIAL = re.compile(r"([.\[\]()*+?{}|^$\\])")


def pattern(text):
    return SPECIAL.sub(r"\\\1", text)


class Layout:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = {}
        section = None
        for index, line in enumerate(self.lines):
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                (self.components if section == "COMPONENTS" else self.nets)[name] = index

    def component(self, name):
        return self.lines[self.components[name]].split()

    def set_component(self, name, tokens):
        self.lines[self.components[name]] = "    " + " ".join(tokens)

    def location(self, name):
        tokens = self.component(name)
        index = tokens.index("(")
        return int(tokens[index + 1]), int(tokens[index + 2])

    def move(self, name, dx, dy=0):
        tokens = self.component(name)
        index = tokens.index("(")
        tokens[index + 1] = str(int(tokens[index + 1]) + dx)
        tokens[index + 2] = str(int(tokens[index + 2]) + dy)
        self.set_component(name, tokens)

    def connection_lines(self, net):
        """Lines of a net's connections, up to its first '+' or ';'."""
        index = self.nets[net]
        while True:
            yield index
            if "+" in self.lines[index] or ";" in self.lines[index]:
                return
            index += 1

    def escaped(self, name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def net_of(self, inst, pin):
        text = f"( {self.escaped(inst)} {pin} )"
        for net in self.nets:
            if any(text in self.lines[index] for index in self.connection_lines(net)):
                return net
        return None

    def disconnect(self, inst, pin):
        net = self.net_of(inst, pin)
        text = f" ( {self.escaped(inst)} {pin} )"
        for index in self.connection_lines(net):
            self.lines[index] = self.lines[index].replace(text, "", 1)
        return net

    def connect(self, inst, pin, net):
        index = self.nets[net]
        head = f"- {self.escaped(net)} "
        self.lines[index] = self.lines[index].replace(head, f"{head}( {self.escaped(inst)} {pin} ) ", 1)

    def remove(self, name):
        text = re.compile(rf" \( {re.escape(self.escaped(name))} \S+ \)")
        for net in self.nets:
            for index in self.connection_lines(net):
                self.lines[index] = text.sub("", self.lines[index])
        self.lines[self.components[name]] = None
        self.count("COMPONENTS", -1)

    def count(self, section, change):
        for index, line in enumerate(self.lines):
            if line is not None and line.startswith(section + " "):
                self.lines[index] = f"{section} {int(line.split()[1]) + change} ;"
                return

    def driven_net(self, master_prefix, pin):
        for name, index in self.components.items():
            if self.lines[index].split()[2].startswith(master_prefix) and not name.startswith("spare_"):
                net = self.net_of(name, pin)
                if net is not None:
                    return name, net
        raise SystemExit(f"no {master_prefix}* instance with a net on {pin}")

    def write(self, path):
        open(path, "w").write("\n".join(line for line in self.lines if line is not None))


def read_record(path):
    lines = open(path).read().splitlines()
    return lines[0], [line.split("\t") for line in lines[1:]]


def first(rows, member, skip=0):
    found = sorted(row for row in rows if row[0].endswith("_" + member))
    if len(found) <= skip:
        raise SystemExit(f"the record has no {member}")
    return found[skip]


def main():
    fault, source, record_path, out = sys.argv[1:5]
    layout = Layout(source)
    header, rows = read_record(record_path)

    if fault == "moved":
        name = first(rows, "nand0")[0]
        layout.move(name, 20 * 54)
        expect = f"^FAIL {pattern(name)} moved:"
    elif fault == "removed":
        name = first(rows, "nor1")[0]
        layout.remove(name)
        expect = f"^FAIL {pattern(name)} missing from the DEF"
    elif fault == "resized":
        name = first(rows, "nand1")[0]
        tokens = layout.component(name)
        flavour = tokens[2].split("_", 1)[1]
        tokens[2] = "NAND2x2_" + flavour if not tokens[2].startswith("NAND2x2_") else "NAND2xp5_" + flavour
        layout.set_component(name, tokens)
        expect = f"^FAIL {pattern(name)} resized: {tokens[2]} in the DEF"
    elif fault == "untied":
        row = first(rows, "aoi0")
        pin = "B2"
        layout.disconnect(row[0], pin)
        expect = f"^FAIL {pattern(row[0])} input {pin} untied: on no net"
    elif fault == "clock_gate":
        name = first(rows, "flop0")[0]
        gate, net = layout.driven_net("ICG", "GCLK")
        layout.disconnect(name, "CLK")
        layout.connect(name, "CLK", net)
        expect = f"^FAIL {pattern(name)} CLK off the core_clk tree: reaches clock gate {pattern(gate)} "
    elif fault == "off_tree":
        name = first(rows, "flop0", 1)[0]
        logic, net = layout.driven_net("AND2", "Y")
        layout.disconnect(name, "CLK")
        layout.connect(name, "CLK", net)
        expect = f"^FAIL {pattern(name)} CLK off the core_clk tree: reaches {pattern(logic)} "
    elif fault == "tie_high_far":
        highs = sorted(name for name in layout.components if fnmatch.fnmatchcase(name, TIE_HIGH))
        if not highs:
            raise SystemExit(f"no instance matches {TIE_HIGH}")
        x, _ = layout.location(highs[0])
        layout.move(highs[0], 371 * 54 if x < 100000 else -371 * 54)
        expect = f"^FAIL revision: tie-high {pattern(highs[0])} [0-9.]+ um from its tie-low"
    elif fault == "extra":
        row = first(rows, "inv0")
        name = f"spare_{row[4]}_inv9"
        index = layout.components[row[0]]
        layout.lines.insert(index + 1, f"    - {name} {row[2]} + SOURCE USER + FIXED ( {row[5]} {row[6]} ) N ;")
        layout.count("COMPONENTS", 1)
        expect = f"^FAIL {pattern(name)} in the DEF is not in the record"
    elif fault == "record_kind":
        row = first(rows, "xor0")
        master = "XNOR2" + row[2][4:]
        row[2] = master
        tokens = layout.component(row[0])
        tokens[2] = master
        layout.set_component(row[0], tokens)
        expect = f"^FAIL record: {pattern(row[0])} is a {master}, not a XOR2"
    elif fault == "unknown_master":
        name = next(name for name, index in layout.components.items()
                    if layout.lines[index].split()[2].startswith("NAND2") and not name.startswith("spare_"))
        tokens = layout.component(name)
        tokens[2] = "NAND2x9_ASAP7_75t_R"
        layout.set_component(name, tokens)
        expect = f"^FAIL .*unknown master NAND2x9_ASAP7_75t_R of {pattern(name)}$"
    elif fault == "unparsed":
        name = first(rows, "buf0")[0]
        tokens = layout.component(name)
        del tokens[tokens.index("(") + 2]
        layout.set_component(name, tokens)
        expect = "^FAIL .*: unparsed placement: "
    else:
        raise SystemExit(f"unknown fault {fault}")

    layout.write(out + ".def")
    with open(out + ".tsv", "w") as handle:
        handle.write("\n".join([header] + ["\t".join(row) for row in rows]) + "\n")
    open(out + ".expect", "w").write(expect + "\n")
    print(f"{fault}: {expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
