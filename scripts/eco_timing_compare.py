#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_timing_compare.py
# Stage timing of changed nets against sign-off's
# ----------------------------------------------------------------------------
"""Usage: eco_timing_compare.py LIMIT_NS STAGE_DIR SIGNOFF_DIR

STAGE_DIR holds the reports judge_CHECK_MODE.txt that the ECO stages wrote
before routing, on the start's sign-off parasitics with the changed nets
estimated. SIGNOFF_DIR holds the reports of the same names written on the
routed change with the ECO's own sign-off parasitics. For each check and
mode, every net timed in both is compared. Fails where a slack differs by
more than LIMIT_NS, where a net is timed in one and not the other, or where
a report is missing or cannot be read.
"""

import glob
import os
import re
import sys


def fail(reason):
    print(f"FAIL eco_timing_compare: {reason}")
    sys.exit(1)


def read(path):
    lines = open(path).read().splitlines()
    if not lines or not re.match(r"# (setup|hold) slack \(ns\)", lines[0]):
        fail(f"{path} has no header")
    result = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) == 2 and words[1] == "none":
            result[words[0]] = None
        elif len(words) == 3:
            result[words[0]] = float(words[1])
        else:
            fail(f"{path}: unread line {line[:60]}")
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    limit = float(sys.argv[1])
    stage_reports = sorted(glob.glob(os.path.join(sys.argv[2], "judge_*.txt")))
    if not stage_reports:
        fail(f"no stage reports in {sys.argv[2]}")
    worst = 0.0
    missed = 0
    print(f"{'report':20s} {'net':50s} {'stage':>8s} {'sign-off':>9s} {'diff':>7s}")
    for stage_path in stage_reports:
        name = os.path.basename(stage_path)
        signoff_path = os.path.join(sys.argv[3], name)
        if not os.path.exists(signoff_path):
            fail(f"no sign-off report {signoff_path}")
        stage = read(stage_path)
        signoff = read(signoff_path)
        if set(stage) != set(signoff):
            fail(f"{name}: the reports list other nets")
        for net in sorted(stage):
            a, b = stage[net], signoff[net]
            if (a is None) != (b is None):
                fail(f"{name}: {net} is timed in one report only")
            if a is None:
                continue
            diff = a - b
            worst = max(worst, abs(diff))
            flag = "" if abs(diff) <= limit else "  OVER"
            missed += bool(flag)
            print(f"{name[6:-4]:20s} {net:50s} {a:8.3f} {b:9.3f} {diff:+7.3f}{flag}")
    print(f"largest difference {worst * 1000:.0f} ps over {len(stage_reports)} reports; limit {limit * 1000:.0f} ps")
    if missed:
        fail(f"{missed} slacks differ by more than the limit")


if __name__ == "__main__":
    main()
