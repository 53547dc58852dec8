#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# residual_report.py
# Table of the frequency words read in the bench's residual_noise runs
# ----------------------------------------------------------------------------
"""Usage: residual_report.py DRAWS LABEL=DIR [LABEL=DIR ...]

Reads the bench logs run.test=residual_noise,*.log in each DIR, which
together hold draws 0 to DRAWS-1, and prints for each LABEL and noise the
draws, the count of draws by the farthest word that any carrier showed, in
steps of 32 (FREQ_STEP_SHIFT 5) from zero, and the lowest and highest word
read of each root. Each draw must lie in exactly one log that ends in BENCH
PASS, with 48 'residual:' lines (8 reads of 6 carriers) and 6 'residual
farthest:' lines that agree with them, every word a whole number of steps.
Anything else, a missing draw or a line that does not parse, makes the
script exit 1.
"""

import glob
import os
import re
import sys

STEP = 32
WORD_HZ = 15.36e6 / 2 ** 24
READS = 8
CARRIERS = 6
ROOTS = (25, 29, 34)

READ_LINE = re.compile(
    r"^residual: draw (\d+) noise (\d+) cycle (\d+) carrier (\d) root (\d) phase (\d+) peaks (\d+) word (-?\d+)$")
FAR_LINE = re.compile(
    r"^residual farthest: draw (\d+) noise (\d+) carrier (\d) root (\d) phase (\d+) peaks (\d+) word (\d+)$")


def read_log(path, draws, faults):
    """Adds each draw of one log to draws: its noise, reads and farthest words."""
    found = {}
    passed = False
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("residual farthest:"):
                match = FAR_LINE.match(line)
                if not match:
                    faults.append(f"{path}: unparsed line: {line}")
                    continue
                draw = found.setdefault(int(match.group(1)), {"reads": {}, "roots": {}, "far": {}, "noise": set()})
                draw["far"][int(match.group(3))] = int(match.group(7))
            elif line.startswith("residual:"):
                match = READ_LINE.match(line)
                if not match:
                    faults.append(f"{path}: unparsed line: {line}")
                    continue
                draw = found.setdefault(int(match.group(1)), {"reads": {}, "roots": {}, "far": {}, "noise": set()})
                carrier = int(match.group(4))
                word = int(match.group(8))
                if word % STEP:
                    faults.append(f"{path}: word {word} is not a whole number of steps: {line}")
                draw["noise"].add(int(match.group(2)))
                draw["roots"][carrier] = int(match.group(5))
                draw["reads"].setdefault(carrier, []).append(word)
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        faults.append(f"{path}: no BENCH PASS")
    for number, draw in found.items():
        if number in draws:
            faults.append(f"{path}: draw {number} also in another log")
        draws[number] = draw


def check_draw(number, draw):
    """Faults of one draw's lines."""
    faults = []
    if len(draw["noise"]) != 1:
        faults.append(f"draw {number}: noise {sorted(draw['noise'])}")
    for carrier in range(CARRIERS):
        reads = draw["reads"].get(carrier, [])
        if len(reads) != READS:
            faults.append(f"draw {number}, carrier {carrier}: {len(reads)} reads, not {READS}")
        elif draw["far"].get(carrier) != max(abs(w) for w in reads):
            faults.append(f"draw {number}, carrier {carrier}: farthest line {draw['far'].get(carrier)} against reads {reads}")
    return faults


def main(argv):
    if len(argv) < 3 or not argv[1].isdigit():
        print(__doc__.strip())
        return 2
    count = int(argv[1])
    faults = []
    print("| Taps a cycle | Noise (LSB) | Draws | Draws by farthest word, in steps | Farthest | Words read by root (lowest, highest) |")
    print("|---|---|---|---|---|---|")
    for entry in argv[2:]:
        if "=" not in entry:
            print(__doc__.strip())
            return 2
        label, folder = entry.split("=", 1)
        draws = {}
        paths = glob.glob(os.path.join(folder, "run.test=residual_noise,*.log"))
        if not paths:
            faults.append(f"{label}: no log in {folder}")
        for path in sorted(paths):
            read_log(path, draws, faults)
        for number in sorted(set(draws) - set(range(count))):
            faults.append(f"{label}: draw {number} beyond {count - 1}")
        groups = {}
        for number in range(count):
            if number not in draws:
                faults.append(f"{label}: draw {number} missing")
                continue
            draw_faults = check_draw(number, draws[number])
            faults += [f"{label}: {text}" for text in draw_faults]
            if not draw_faults:
                groups.setdefault(min(draws[number]["noise"]), []).append(draws[number])
        if not groups:
            faults.append(f"{label}: no draw read")
        for noise, members in sorted(groups.items(), reverse=True):
            by_steps = {}
            by_root = {}
            for draw in members:
                steps = max(abs(w) for words in draw["reads"].values() for w in words) // STEP
                by_steps[steps] = by_steps.get(steps, 0) + 1
                for carrier, words in draw["reads"].items():
                    root = draw["roots"][carrier]
                    low, high = by_root.get(root, (min(words), max(words)))
                    by_root[root] = (min(low, min(words)), max(high, max(words)))
            farthest = max(by_steps)
            counts = ", ".join(f"{steps}: {number}" for steps, number in sorted(by_steps.items()))
            roots_text = "; ".join(f"{ROOTS[r]}: {low} to {high}" for r, (low, high) in sorted(by_root.items()))
            print(f"| {label} | {noise} | {len(members)} | {counts} | "
                  f"{farthest} steps, {farthest * STEP} ({farthest * STEP * WORD_HZ:.0f} Hz) | {roots_text} |")
    for text in faults:
        print(f"FAULT {text}")
    if faults:
        print(f"residual_report: {len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
