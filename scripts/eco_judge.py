#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_judge.py
# Changed nets' slack against the goals
# ----------------------------------------------------------------------------
"""Usage: eco_judge.py SETUP_BAR HOLD_BAR REPORT...

Each REPORT is written by flow/eco_timing.tcl for one corner and mode: a
header line that names the check, then a net, its least slack in ns and the
path's endpoint, or 'none' where no path runs through the net. Prints the
least slack of each report and fails where it lies under its bar, or where
a report cannot be read.
"""

import re
import sys


def fail(reason):
    print(f"FAIL eco_judge: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    bars = {"setup": float(sys.argv[1]), "hold": float(sys.argv[2])}
    missed = 0
    print(f"{'check':6s} {'corner':6s} {'mode':6s} {'nets':>5s} {'timed':>6s} {'least':>8s}  net")
    for path in sys.argv[3:]:
        lines = open(path).read().splitlines()
        if not lines:
            fail(f"{path} is empty")
        header = re.match(r"# (setup|hold) slack \(ns\) through each net, (\w+) corner, (\w+) mode", lines[0])
        if not header:
            fail(f"{path} has no header: {lines[0][:60]}")
        check, corner, mode = header.groups()
        least = None
        timed = 0
        for line in lines[1:]:
            words = line.split()
            if len(words) == 2 and words[1] == "none":
                continue
            if len(words) != 3:
                fail(f"{path}: unread line {line[:60]}")
            slack = float(words[1])
            timed += 1
            if least is None or slack < least[0]:
                least = (slack, words[0])
        if least is None:
            fail(f"{path}: no path runs through any changed net")
        status = "" if least[0] >= bars[check] else f"  UNDER {bars[check]:.3f}"
        missed += bool(status)
        print(f"{check:6s} {corner:6s} {mode:6s} {len(lines) - 1:5d} {timed:6d} {least[0]:8.3f}  {least[1]}{status}")
    if missed:
        fail(f"{missed} checks under their bar")


if __name__ == "__main__":
    main()
