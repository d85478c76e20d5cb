"""Starting utilization of a floorplan against its bar.

Usage: check_utilization.py FLOORPLAN_LOG BAR_PERCENT

Reads the total instance area after scan replacement and the core area from
the floorplan stage's log and fails above the bar.
"""
import re
import sys


def read_area(text, code, log):
    found = re.findall(rf"\[INFO {code}\] [^:]*:\s+([0-9.]+) um\^2", text)
    if len(found) != 1:
        sys.exit(f"FAIL {log}: {len(found)} lines {code}, not one")
    return float(found[0])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_utilization.py FLOORPLAN_LOG BAR_PERCENT")
    log, bar = sys.argv[1], float(sys.argv[2])
    try:
        text = open(log).read()
    except OSError as error:
        sys.exit(f"FAIL can't read {log}: {error.strerror}")
    core = read_area(text, "IFP-0102", log)
    cells = read_area(text, "IFP-0103", log)
    if core <= 0:
        sys.exit(f"FAIL {log}: core area {core}")
    percent = 100.0 * cells / core
    allowed = core * bar / 100.0
    verdict = "PASS" if percent <= bar else "FAIL"
    print(f"{verdict} starting utilization {percent:.3f}% ({cells:,.1f} of {core:,.1f} um2), "
          f"bar {bar:.2f}% ({allowed:,.1f} um2, {allowed - cells:+,.1f} um2 left)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
