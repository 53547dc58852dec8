#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_solution.py
# Supply solution with every current and drop scaled
# ----------------------------------------------------------------------------

# Usage: checks/faults/scale_solution.py FACTOR SIGNOFF_OUT DEST

import csv
import os
import sys

SUPPLY_VOLTS = {"VDD": 1.08, "VSS": 0.0}

factor = float(sys.argv[1])
source = sys.argv[2]
dest = sys.argv[3]
os.makedirs(dest, exist_ok=True)

for net, level in SUPPLY_VOLTS.items():
    with open(f"{source}/ir/{net}.current.csv") as stream, open(f"{dest}/{net}.current.csv", "w", newline="") as out:
        rows = csv.reader(stream)
        writer = csv.writer(out)
        writer.writerow(next(rows))
        for row in rows:
            writer.writerow(row[:6] + [f"{float(row[6]) * factor:.3e}"])

    with open(f"{source}/ir/{net}.voltage.csv") as stream, open(f"{dest}/{net}.voltage.csv", "w", newline="") as out:
        rows = csv.reader(stream)
        writer = csv.writer(out)
        writer.writerow(next(rows))
        for row in rows:
            writer.writerow(row[:5] + [f"{level + (float(row[5]) - level) * factor:.6f}"])

with open(f"{source}/power/instances.tsv") as stream, open(f"{dest}/instances.tsv", "w", newline="") as out:
    rows = csv.reader(stream, delimiter="\t")
    writer = csv.writer(out, delimiter="\t", lineterminator="\n")
    writer.writerow(next(rows))
    for row in rows:
        writer.writerow([row[0], row[1]] + [repr(float(value) * factor) for value in row[2:]])
