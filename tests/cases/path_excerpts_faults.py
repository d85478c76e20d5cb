#!/usr/bin/env python3
"""Runs scripts/path_excerpts.py on a small good sign-off folder, which must
pass, and on damaged copies of it, each of which must fail with the finding
named."""

import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
GOOD = HERE / "path_excerpts" / "good"
SCRIPT = HERE.parent.parent / "scripts" / "path_excerpts.py"


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--run", "test"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(name, old, new):
    def damage(folder):
        path = folder / name
        text = path.read_text()
        if old not in text:
            raise SystemExit(f"PATH EXCERPTS TEST FAIL: the good case has no {old!r} in {name}")
        path.write_text(text.replace(old, new))
    return damage


def remove(name):
    return lambda folder: (folder / name).unlink()


FAULTS = [
    ("no verdict", edit("report.json", '"verdict"', '"outcome"'), "no verdict"),
    ("no scan hold report", remove("timing/scan/FF/hold.rpt"), "no report"),
    ("setup path without slack", edit("timing/func/SS/setup.rpt", "slack (MET)", "margin"), "lacks its"),
    ("hold report without a path", edit("timing/func/FF/hold.rpt", "Startpoint:", "Start point:"), "no path in"),
    ("no port path in the table", edit("timing/func/SS/sta.tsv", "m_est_tdata[", "u_bse.u_est_out/m_est_tdata["), "no path to or from a port"),
    ("short table line", edit("timing/func/SS/sta.tsv", "\tu_bse.u_est_out.m_est_tdata[99]$_DFF_P_/QN", ""), "fields"),
]


def main():
    work = pathlib.Path(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(GOOD, work / "good")
    status, output = run(work / "good")
    if status != 0 or "Worst port path" not in output:
        print(output)
        raise SystemExit("PATH EXCERPTS TEST FAIL: the good case did not pass")
    print("good case: passed")
    missed = 0
    for name, damage, finding in FAULTS:
        folder = work / name.replace(" ", "_")
        shutil.copytree(GOOD, folder)
        damage(folder)
        status, output = run(folder)
        if status == 1 and "Error:" in output and finding in output:
            print(f"{name}: rejected ({output.strip().splitlines()[-1]})")
        else:
            print(f"{name}: not rejected (exit {status})")
            missed += 1
    print(f"path excerpt faults: {len(FAULTS) - missed} passed, {missed} failed")
    if missed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
