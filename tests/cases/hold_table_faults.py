#!/usr/bin/env python3
"""Runs scripts/hold_table.py on small good stage lists and class table, which
must pass, and on damaged copies of them, each of which must fail with the
finding named."""

import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
GOOD = HERE / "hold_table" / "good"
SCRIPT = HERE.parent.parent / "scripts" / "hold_table.py"
STAGES = ["place", "cts", "global_route", "route", "final"]


def run(folder):
    command = [sys.executable, str(SCRIPT), "--classes", str(folder / "final.hold_classes")]
    command += [str(folder / f"{stage}.hold_cells") for stage in STAGES]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def recount(text):
    lines = text.splitlines()
    return "\n".join(lines[:-1] + [f"# {len(lines) - 2} cells"]) + "\n"


def replace(old, new):
    def edit(text):
        if old not in text:
            raise SystemExit(f"HOLD TABLE TEST FAIL: the good case has no {old!r} to damage")
        return text.replace(old, new, 1)
    return edit


def drop(prefix):
    return lambda text: recount("".join(line for line in text.splitlines(keepends=True)
                                        if not line.startswith(prefix)))


def insert(line):
    return lambda text: recount("".join(text.splitlines(keepends=True)[:-1]) + line + "# 0 cells\n")


# each case: file, edit (None removes the file), finding
CASES = {
    "missing_list": ("route.hold_cells", None, "cannot read"),
    "missing_classes": ("final.hold_classes", None, "cannot read"),
    "wrong_header": ("cts.hold_cells", replace("instance\tmaster", "name\tmaster"), "is not the header"),
    "unparsed_line": ("cts.hold_cells", insert("hold7000\tBUFx2_ASAP7_75t_R\tplaced\n"), "unparsed line"),
    "cut_short": ("global_route.hold_cells", lambda text: "".join(text.splitlines(keepends=True)[:-1]),
                  "no closing count"),
    "count_off": ("route.hold_cells", replace("# 11 cells", "# 12 cells"), "closing count 12 but 11"),
    "listed_twice": ("final.hold_cells", insert("hold9176\tBUFx2_ASAP7_75t_R\n"), "listed twice"),
    "final_cell_unclassed": ("final.hold_classes", drop("hold9176\t"), "without a class, such as hold9176"),
    "class_not_final": ("final.hold_classes",
                        insert("hold9999\tBUFx2_ASAP7_75t_R\tcore_clk\tcore_clk\t1\t1\tu_fft.a/D\tu_fft.b/CLK\t"
                               "core_clk\tcore_clk\n"), "hold9999 has a class but is not in the final list"),
    "unknown_class": ("final.hold_classes", replace("\tcore_clk\tcore_clk\t", "\tfunctional\tfunctional\t"),
                      "class 'functional'"),
    "against_priority": ("final.hold_classes", replace("\tcrossing\tcrossing,core_clk\t", "\tcore_clk\tcrossing,core_clk\t"),
                         "not the first by priority"),
    "other_master": ("final.hold_classes", replace("hold4058\tBUFx2_ASAP7_75t_R", "hold4058\tBUFx4_ASAP7_75t_R"),
                     "hold4058 is BUFx4_ASAP7_75t_R, but BUFx2_ASAP7_75t_R"),
    "no_endpoint": ("final.hold_classes", replace("\tport\tport\t1\t", "\tport\tport\t0\t"), "0' endpoints"),
}


def main():
    work = pathlib.Path(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    status, output = run(GOOD)
    if status != 0:
        print(output)
        print("HOLD TABLE TEST FAIL: the good case was rejected")
        return 1

    missed = 0
    for name, (file, edit, finding) in CASES.items():
        folder = work / name
        shutil.copytree(GOOD, folder)
        target = folder / file
        if edit is None:
            target.unlink()
        else:
            target.write_text(edit(target.read_text()))
        status, output = run(folder)
        found = [line for line in output.splitlines() if line.startswith("HOLD TABLE FAIL") and finding in line]
        if status == 1 and found:
            print(f"{name}: rejected, {found[0]}")
        else:
            print(f"{name}: not rejected with the finding {finding!r} (exit {status})")
            print(output.strip().splitlines()[-1] if output.strip() else "(no output)")
            missed += 1
    print(f"HOLD TABLE TEST {'PASS' if missed == 0 else 'FAIL'}: {len(CASES) - missed} of {len(CASES)} "
          "damaged copies rejected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
