#!/usr/bin/env python3
"""Runs scripts/power_table.py on a small good sign-off folder, which must pass,
and on damaged copies of it, each of which must fail."""

import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
GOOD = HERE / "power_table" / "good"
SCRIPT = HERE.parent.parent / "scripts" / "power_table.py"


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def damaged(work, name, edit):
    folder = work / name
    shutil.copytree(GOOD, folder)
    table = folder / "power" / "instances.tsv"
    table.write_text(edit(table.read_text()))
    return folder


def main():
    work = pathlib.Path(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    status, output = run(GOOD)
    if status != 0:
        print(output)
        print("POWER TABLE TEST FAIL: the good folder was rejected")
        return 1

    cases = {
        "instance_not_in_netlist": lambda text: text + "u_fft.extra\tINVx1_ASAP7_75t_R\t1e-7\t1e-7\t0.0\t2e-7\n",
        "short_line": lambda text: text + "u_fft.short\tINVx1_ASAP7_75t_R\t1e-7\n",
        "empty_table": lambda text: text.splitlines(keepends=True)[0],
        "wrong_header": lambda text: text.replace("total_w", "sum_w"),
    }
    missed = 0
    for name, edit in cases.items():
        status, output = run(damaged(work, name, edit))
        if status == 1 and "POWER TABLE FAIL" in output:
            print(f"{name}: rejected")
        else:
            print(f"{name}: not rejected (exit {status})")
            missed += 1
    print(f"POWER TABLE TEST {'PASS' if missed == 0 else 'FAIL'}: {len(cases) - missed} of {len(cases)} damaged folders rejected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
