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


def drop_fanout(name):
    """The report as the timer writes it without the fanout field."""
    def change(folder):
        path = folder / name
        lines = []
        inside = False
        for line in path.read_text().splitlines():
            inside = inside or line.startswith("Fanout")
            lines.append(line[len("Fanout"):] if inside else line)
            inside = inside and "slack (" not in line
        path.write_text("\n".join(lines) + "\n")
    return change


VARIANTS = [
    ("no fanout column", drop_fanout("timing/func/SS/setup.rpt"), "the report gives no fanout"),
]


FAULTS = [
    ("no verdict", edit("report.json", '"verdict"', '"outcome"'), "no verdict"),
    ("no scan hold report", remove("timing/scan/FF/hold.rpt"), "no report"),
    ("setup path without slack", edit("timing/func/SS/setup.rpt", "slack (MET)", "margin"), "lacks its"),
    ("hold report without a path", edit("timing/func/FF/hold.rpt", "Startpoint:", "Start point:"), "no path in"),
    ("no port path in the table", edit("timing/func/SS/sta.tsv", "\tm_", "\tu_bse.u_est_out/m_"), "no path to or from a port"),
    ("short table line", edit("timing/func/SS/sta.tsv", "\tu_bse.u_est_out.m_est_tdata[81]$_DFF_P_/QN", ""), "fields"),
    ("stage without its delay", edit("timing/func/SS/setup.rpt", "0.0781    0.0645    0.4624", "0.0781              0.4624"),
     "has no delay"),
    ("stage delays off the arrival", edit("timing/func/SS/setup.rpt", "0.0645    0.4624", "0.0745    0.4624"), "do not add up"),
    ("stage without its library cell", edit("timing/func/SS/setup.rpt", "_079822_/Y (INVx1_ASAP7_75t_R)", "_079822_/Y"),
     "cannot read the line"),
    ("setup time off the required time", edit("timing/func/SS/setup.rpt", "-0.0374    1.0795", "-0.0474    1.0795"),
     "do not add up"),
    ("slack off the times", edit("timing/func/SS/setup.rpt", "0.0317   slack", "0.0417   slack"), "required time less its arrival"),
    ("no TT report", remove("timing/func/TT/setup.rpt"), "no report"),
    ("port stage without its delay", edit("timing/func/TT/setup.rpt", "0.0477    0.4240", "          0.4240"), "has no delay"),
]


def main():
    work = pathlib.Path(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(GOOD, work / "good")
    status, output = run(work / "good")
    if status != 0 or "Worst port path" not in output or "_079822_/Y" not in output or "m_est_tdata[81]/QN" not in output:
        print(output)
        raise SystemExit("PATH EXCERPTS TEST FAIL: the good case did not pass")
    print("good case: passed")
    for name, change, finding in VARIANTS:
        folder = work / name.replace(" ", "_")
        shutil.copytree(GOOD, folder)
        change(folder)
        status, output = run(folder)
        if status != 0 or finding not in output:
            print(output)
            raise SystemExit(f"PATH EXCERPTS TEST FAIL: the good case with {name} did not pass")
        print(f"good case with {name}: passed")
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
