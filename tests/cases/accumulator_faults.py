#!/usr/bin/env python3
"""Plants accumulator faults in copies of a synthesized netlist and expects check_accumulators.py to fail on each."""

import pathlib
import re
import subprocess
import sys

VICTIM = r"u_accum.gen_beam[3].gen_port[1].gen_part[0].acc_q[7]"
CHECK = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_accumulators.py"


def victim(text):
    """The register's cell, full instance text and output net."""
    found = re.search(r"\n(\s*)(\w+) \\" + re.escape(VICTIM) + r"(\S*)\s*\((.*?)\);", text, re.S)
    if not found:
        raise SystemExit(f"accumulator_faults: no register {VICTIM} in the netlist")
    output = re.search(r"\.QN\(\s*(\S+?)\s*\)", found.group(4)).group(1)
    clock = re.search(r"\.CLK\(\s*(\S+?)\s*\)", found.group(4)).group(1)
    data = re.search(r"\.D\(\s*(\S+?)\s*\)", found.group(4)).group(1)
    return found, output, clock, data


def declare(text, net):
    """The netlist with a wire declared ahead of its first use."""
    header = re.search(r"\bmodule\b.*?;", text, re.S)
    return text[:header.end()] + f"\n  wire {net};" + text[header.end():]


def pipelined(text):
    """A second register between the bit and the sum that reads it."""
    found, output, clock, _ = victim(text)
    inner = found.group(0).replace(f".QN({output})", ".QN(fault_pipe_in)")
    stage = (f"\n  DFFHQNx1_ASAP7_75t_R fault_pipe (\n    .QN({output}),\n    .CLK({clock}),\n    .D(fault_pipe_in)\n  );")
    return declare(text.replace(found.group(0), inner + stage), "fault_pipe_in")


def duplicated(text, name="fault_copy"):
    """A copy of the bit that one reader of the sum takes in place of the original."""
    found, output, clock, data = victim(text)
    reader = re.search(r"\.(\w+)\(" + re.escape(output) + r"\)", text[found.end():])
    start = found.end() + reader.start()
    text = text[:start] + f".{reader.group(1)}(fault_copy_q)" + text[found.end() + reader.end():]
    copy = (f"\n  DFFHQNx1_ASAP7_75t_R {name}  (\n    .QN(fault_copy_q),\n    .CLK({clock}),\n    .D({data})\n  );")
    return declare(text[:found.end()] + copy + text[found.end():], "fault_copy_q")


def main():
    netlist, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()
    cases = {
        "pipelined": (pipelined, "does not reach its own data pin through logic alone"),
        "duplicated": (duplicated, "loads the same data as 1 other registers, such as fault_copy"),
        "twin": (lambda text: duplicated(text, f"\\{VICTIM}$copy "), "2 registers for port 1 beam 3 part 0 bit 7"),
    }
    passed = failed = 0
    for name, (plant, expected) in cases.items():
        bad = folder / f"{name}.v"
        bad.write_text(plant(text))
        run = subprocess.run([sys.executable, str(CHECK), str(bad)], capture_output=True, text=True)
        caught = run.returncode == 1 and expected in run.stdout and "ACCUMULATORS FAIL" in run.stdout
        print(f"{name:12s} {'caught' if caught else 'MISSED'}")
        for line in run.stdout.splitlines():
            if line.startswith(("FAULT", "ACCUMULATORS")):
                print(f"  {line}")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
