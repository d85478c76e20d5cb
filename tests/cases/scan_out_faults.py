#!/usr/bin/env python3
"""Writes copies of a final netlist for the scan_out check: five faults, and one copy with spare flops stitched in."""

import argparse
import re
import sys
from pathlib import Path

# the check's own reader, with no bytecode left in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_scan_out  # noqa: E402

SPARES = 70


class Copy:
    """The netlist's lines, edited by instance."""

    def __init__(self, netlist, path):
        self.netlist = netlist
        self.lines = open(path).read().split("\n")
        self.wires = []
        self.instances = []

    def span(self, name):
        first = self.netlist.lines[name] - 1
        last = first
        while not self.lines[last].rstrip().endswith(");"):
            last += 1
        return first, last

    def reconnect(self, name, pin, net):
        first, last = self.span(name)
        text = "\n".join(self.lines[first:last + 1])
        edited, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text)
        if count != 1:
            sys.exit(f"scan_out_faults: {name} has {count} pins {pin}")
        self.lines[first:last + 1] = edited.split("\n")

    def garble(self, name):
        first, last = self.span(name)
        text = "\n".join(self.lines[first:last + 1])
        edited, count = re.subn(r"\),(\s*\.)", r")\1", text, count=1)
        if count != 1:
            sys.exit(f"scan_out_faults: {name} has a single pin")
        self.lines[first:last + 1] = edited.split("\n")

    def write(self, path):
        lines = list(self.lines)
        end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
        lines[end:end] = self.instances
        first_wire = next(index for index, line in enumerate(lines) if line.lstrip().startswith("wire "))
        lines[first_wire:first_wire] = [f" wire {wire};" for wire in self.wires]
        open(path, "w").write("\n".join(lines))


def driver(netlist, net):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1 or drivers[0][0] == "port":
        sys.exit(f"scan_out_faults: net {net} has no single driving cell")
    return drivers[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    netlist = check_scan_out.Netlist(args.netlist, check_scan_out.read_directions(args.lef))
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # scan_out[6]'s repeater taken from the functional net ahead of an output
    # buffer of m_beam_tdata, bit 64 first, whose flop is not chain 6's last
    copy = Copy(netlist, args.netlist)
    last = check_scan_out.trace_chain(netlist, 6)[0][-1]
    for bit in [64] + list(range(128)):
        port = f"m_beam_tdata[{bit}]"
        functional = netlist.connections[driver(netlist, port)]["A"]
        source = driver(netlist, functional)
        while netlist.masters[source].startswith(("BUF", "INV")):
            source = driver(netlist, netlist.connections[source]["A"])
        if source != last:
            break
    repeater = driver(netlist, "scan_out[6]")
    copy.reconnect(repeater, "A", functional)
    copy.write(folder / "functional.v")
    print(f"functional: {repeater} of scan_out[6] now takes {functional}, the input of {port}'s buffer")

    # chain 3 cut at its middle flop
    copy = Copy(netlist, args.netlist)
    order, _, fault = check_scan_out.trace_chain(netlist, 3)
    if fault:
        sys.exit(f"scan_out_faults: chain 3 of {args.netlist} does not trace: {fault}")
    middle = order[len(order) // 2]
    copy.reconnect(middle, "SI", "scan_cut")
    copy.wires.append("scan_cut")
    copy.write(folder / "cut.v")
    print(f"cut: SI of {middle}, flop {len(order) // 2 + 1} of {len(order)} on chain 3, on an undriven net")

    # scan_out[0]'s repeater taken from the output of the first AND2 gate
    copy = Copy(netlist, args.netlist)
    gate = next(name for name, master in netlist.masters.items() if master.startswith("AND2x2_"))
    repeater = driver(netlist, "scan_out[0]")
    copy.reconnect(repeater, "A", netlist.connections[gate]["Y"])
    copy.write(folder / "gate.v")
    print(f"gate: {repeater} of scan_out[0] now takes the output of {gate}")

    # scan_out[2]'s driver moved to a net of its own
    copy = Copy(netlist, args.netlist)
    repeater = driver(netlist, "scan_out[2]")
    copy.reconnect(repeater, "Y", "scan_loose")
    copy.wires.append("scan_loose")
    copy.write(folder / "undriven.v")
    print(f"undriven: {repeater} drives scan_loose in place of scan_out[2]")

    # a comma dropped between two pins of scan_out[5]'s driver
    copy = Copy(netlist, args.netlist)
    repeater = driver(netlist, "scan_out[5]")
    copy.garble(repeater)
    copy.write(folder / "unparsed.v")
    print(f"unparsed: a comma dropped in {repeater}")

    # Spare flops spread over the chains, each put ahead of a flop on its
    # scan input net, clocked and enabled as that flop, with D tied low.
    copy = Copy(netlist, args.netlist)
    chains = [check_scan_out.trace_chain(netlist, chain)[0] for chain in range(8)]
    for number in range(SPARES):
        order = chains[number % 8]
        following = order[(number // 8 + 1) * len(order) // (SPARES // 8 + 2)]
        pins = netlist.connections[following]
        spare, scan_net, tie_net = f"spare_{number}_scan_flop", f"spare_{number}_qn", f"spare_{number}_tie"
        copy.instances += [
            f" TIELOx1_ASAP7_75t_R spare_{number}_tie_low (.L({tie_net}));",
            f" SDFHx1_ASAP7_75t_R {spare} (.CLK({pins['CLK']}),",
            f"    .QN({scan_net}),",
            f"    .D({tie_net}),",
            f"    .SE({pins['SE']}),",
            f"    .SI({pins['SI']}));"]
        copy.wires += [scan_net, tie_net]
        copy.reconnect(following, "SI", scan_net)
    copy.write(folder / "spares.v")
    print(f"spares: {SPARES} spare flops stitched in")


if __name__ == "__main__":
    main()
