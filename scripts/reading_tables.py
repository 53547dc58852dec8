#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reading_tables.py
# Placed timing by class, worst paths and room
# ----------------------------------------------------------------------------
"""Usage: reading_tables.py READING_DIR [--compare OTHER_READING_DIR]

READING_DIR holds what flow/reading.tcl wrote for each stage and mode:
STAGE_MODE.summary, .endpoints.tsv and .paths. Prints, for each stage and
mode, the endpoints by class with their worst and total slack, the room
that the neighbouring stages leave, and the 20 worst paths split into clock,
cell and wire delay. With --compare, each class table gains the same
figures from the other reading.
"""

import re
import statistics
import sys
import textwrap
from pathlib import Path

STAGES = ["place", "dplace", "cts"]
MODES = ["func", "mbist", "shift"]
STAGE_NAMES = {"place": "after global placement, before repair", "dplace": "after placement and repair",
               "cts": "after the clock tree and its repair"}
ASYNC_PORTS = {"core_rst_n", "apb_rst_n", "mbist_en"}
RESET_PORTS = {"core_rst_n", "apb_rst_n"}


def fail(reason):
    print(f"FAIL reading_tables: {reason}")
    sys.exit(1)


def unit_of(name):
    """Unit of an instance or pin name: the first level, copies taken together."""
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    if "." not in name:
        return "top"
    top = name.split(".", 1)[0]
    top = re.sub(r"^u_", "", top)
    return re.sub(r"_\d+$", "", top)


def register_of(name):
    """Register name without its pin, bit indices and the synthesis suffix."""
    name = name.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def classify(row):
    start, end = row["start"], row["end"]
    if row["check"] == "recovery" or start in RESET_PORTS or "reset_sync" in start:
        return "reset"
    if row["check"] == "max_delay" or start in ASYNC_PORTS:
        return "crossings"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "ports"
    if row["start_kind"] == "macro":
        return "macro outputs, to " + register_of(end).rsplit(".", 1)[-1]
    if row["end_kind"] == "macro":
        return "macro inputs, " + re.sub(r"\[\d+\]$", "", end.rsplit("/", 1)[-1])
    return "register to register, " + unit_of(end)


def read_endpoints(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[0] != "slack":
            fail(f"{path} does not start with the slack column")
        for line in stream:
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                fail(f"{path}: a line has {len(values)} fields, not {len(header)}")
            row = dict(zip(header, values))
            for key in ("slack", "first_arrival", "cells", "wires", "distance_um"):
                row[key] = float(row[key])
            for key in ("depth", "buffers"):
                row[key] = int(row[key])
            for key in ("room_before", "room_after"):
                row[key] = None if row[key] == "-" else float(row[key])
            row["class"] = classify(row)
            rows.append(row)
    return rows


def class_figures(rows, margin):
    """Figures of each class: failing endpoints, their total slack, the worst
    listed slack, the endpoints under the margin, and for those the medians
    and the count whose neighbouring stage leaves room for both to reach the
    margin."""
    members_of = {}
    for row in rows:
        members_of.setdefault(row["class"], []).append(row)
    result = {}
    for name, listed in members_of.items():
        failing = [row for row in listed if row["slack"] < 0]
        members = [row for row in listed if row["slack"] < margin]
        data = [row["cells"] + row["wires"] for row in members]
        median = lambda values: statistics.median(values) if members else None
        result[name] = {
            "count": len(failing),
            "worst": min(row["slack"] for row in listed),
            "total": sum(row["slack"] for row in failing),
            "under": len(members),
            "depth": median([row["depth"] for row in members]),
            "buffers": median([row["buffers"] for row in members]),
            "wire_share": median([row["wires"] / total if total > 0 else 0.0 for row, total in zip(members, data)]),
            "distance": median([row["distance_um"] for row in members]),
            "after": sum(1 for row in members
                         if row["room_after"] is not None and row["room_after"] + row["slack"] >= 2 * margin),
            "before": sum(1 for row in members
                          if row["room_before"] is not None and row["room_before"] + row["slack"] >= 2 * margin),
            "recurrence": sum(1 for row in members
                              if row["start_kind"] == "register" and register_of(row["start"]) == register_of(row["end"])),
            "starts": sorted({register_of(row["start"]) for row in (members or listed)}),
            "ends": sorted({register_of(row["end"]) for row in (members or listed)}),
        }
    return result


def parse_paths(path):
    """Splits a report of full paths into the parts of each slack."""
    text = Path(path).read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
        slack = float(re.search(r"^\s+(-?[\d.]+)\s+slack", block, re.M).group(1))
        launch, capture = block.split("data arrival time", 1)
        figures = {"start": start, "end": end, "group": group, "slack": slack,
                   "launch_clock": 0.0, "capture_clock": 0.0, "first": 0.0, "cells": 0.0, "wires": 0.0,
                   "depth": 0, "buffers": 0, "uncertainty": 0.0, "pessimism": 0.0, "check": 0.0,
                   "check_name": "", "edge": 0.0}
        lines = launch.splitlines()
        started = False
        first_done = False
        for line in lines:
            match = re.match(r"^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$", line)
            if not match:
                continue
            fanout, delay, _, description = match.groups()
            delay = float(delay)
            if description.startswith("clock network delay"):
                figures["launch_clock"] = delay
            elif description.startswith("input external delay"):
                figures["first"] += delay
                started = True
            elif re.match(r"^[\^v] ", description):
                pin = description[2:].split()[0]
                if not started:
                    started = True
                    continue
                if fanout is not None and not first_done:
                    figures["first"] += delay
                    first_done = True
                elif fanout is not None:
                    figures["cells"] += delay
                    figures["depth"] += 1
                    if re.search(r"\(sg13g2_(buf|inv)_", description):
                        figures["buffers"] += 1
                else:
                    figures["wires"] += delay
                    first_done = True
        for line in capture.split("data required time", 1)[0].splitlines():
            match = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$", line)
            if not match:
                continue
            delay, _, description = match.groups()
            delay = float(delay)
            if description.startswith("clock network delay"):
                figures["capture_clock"] = delay
            elif description.startswith("clock uncertainty"):
                figures["uncertainty"] = delay
            elif description.startswith("clock reconvergence pessimism"):
                figures["pessimism"] = delay
            elif re.match(r"clock \S+ \((rise|fall) edge\)", description) or description == "max_delay":
                figures["edge"] = delay
            elif description.startswith(("library", "output external delay")):
                figures["check"] = delay
                figures["check_name"] = description
        paths.append(figures)
    return paths


def print_class_table(figures, other, margin):
    names = sorted(figures, key=lambda name: figures[name]["worst"])
    if other is not None:
        names += sorted((name for name in other if name not in figures), key=lambda name: other[name]["worst"])
    under = f"<{margin:.2f}"
    header = f"  {'class':40s} {'fail':>5s} {'worst':>7s} {'total':>8s} {under:>5s} {'depth':>5s} {'bufs':>4s} " \
             f"{'wire%':>5s} {'um':>5s} {'after':>5s} {'before':>6s} {'recur':>5s}"
    if other is not None:
        header += f"  | {'fail':>5s} {'worst':>7s} {'total':>8s} {under:>5s}"
    print(header)
    for name in names:
        line = f"  {name:40s}"
        if name in figures and figures[name]["under"]:
            row = figures[name]
            line += f" {row['count']:5d} {row['worst']:7.3f} {row['total']:8.3f} {row['under']:5d} {row['depth']:5.0f} " \
                    f"{row['buffers']:4.0f} {100 * row['wire_share']:5.0f} {row['distance']:5.0f} {row['after']:5d} " \
                    f"{row['before']:6d} {row['recurrence']:5d}"
        elif name in figures:
            row = figures[name]
            line += f" {0:5d} {row['worst']:7.3f} {0:8.3f} {0:5d} {'':5s} {'':4s} {'':5s} {'':5s} {'':5s} {'':6s} {'':5s}"
        else:
            line += f" {0:5d} {'-':>7s} {'-':>8s} {0:5d} {'':5s} {'':4s} {'':5s} {'':5s} {'':5s} {'':6s} {'':5s}"
        if other is not None:
            if name in other:
                row = other[name]
                line += f"  | {row['count']:5d} {row['worst']:7.3f} {row['total']:8.3f} {row['under']:5d}"
            else:
                line += f"  | {0:5d} {'-':>7s} {'-':>8s} {0:5d}"
        print(line)


def print_registers(figures):
    for name in sorted(figures, key=lambda name: figures[name]["worst"]):
        row = figures[name]
        starts = ", ".join(row["starts"][:6]) + (" ..." if len(row["starts"]) > 6 else "")
        ends = ", ".join(row["ends"][:6]) + (" ..." if len(row["ends"]) > 6 else "")
        print(f"  {name}")
        print(f"    from {starts}")
        print(f"    to   {ends}")


def print_paths(paths):
    print(f"  {'rank':>4s} {'slack':>7s} {'depth':>5s} {'bufs':>4s} {'launch':>6s} {'first':>6s} {'cells':>6s} "
          f"{'wires':>6s} {'capture':>7s} {'skew':>6s} {'check':>6s}  start -> end")
    ranked = sorted(paths, key=lambda path: path["slack"])[:20]
    for rank, path in enumerate(ranked, 1):
        skew = path["capture_clock"] + path["pessimism"] - path["launch_clock"]
        print(f"  {rank:4d} {path['slack']:7.3f} {path['depth']:5d} {path['buffers']:4d} {path['launch_clock']:6.3f} "
              f"{path['first']:6.3f} {path['cells']:6.3f} {path['wires']:6.3f} {path['capture_clock']:7.3f} "
              f"{skew:6.3f} {path['check']:6.3f}  {path['start']} -> {path['end']}")


def main():
    arguments = sys.argv[1:]
    if not arguments or arguments[0].startswith("-"):
        sys.exit(__doc__)
    reading = Path(arguments[0])
    other_reading = None
    if len(arguments) == 3 and arguments[1] == "--compare":
        other_reading = Path(arguments[2])
    elif len(arguments) != 1:
        sys.exit(__doc__)

    for stage in STAGES:
        for mode in MODES:
            name = f"{stage}_{mode}"
            summary = reading / f"{name}.summary"
            if not summary.exists():
                fail(f"no {summary}")
            margin = float(re.search(r"under (\S+) ns", summary.read_text()).group(1))
            rows = read_endpoints(reading / f"{name}.endpoints.tsv")
            figures = class_figures(rows, margin)
            other = None
            if other_reading is not None:
                other_path = other_reading / f"{name}.endpoints.tsv"
                if not other_path.exists():
                    fail(f"no {other_path}")
                other = class_figures(read_endpoints(other_path), margin)

            print("=" * 100)
            print(f"{stage} {mode}, {STAGE_NAMES[stage]}")
            print("=" * 100)
            print(summary.read_text().strip())
            if other_reading is not None:
                print("other: " + (other_reading / f"{name}.summary").read_text().strip())
            latency = reading / f"{name}.latency"
            if latency.exists():
                print(latency.read_text().rstrip())
            print("Worst slack at the macro pins")
            print(textwrap.indent((reading / f"{name}.macros").read_text().rstrip(), "  "))
            print()
            print(f"Endpoints by class: failing, the worst slack under 1 ns, the total of the failing, and those")
            print(f"under the {margin:.2f} ns margin. Depth, buffers, wire share and distance are medians of the latter;")
            print("after and before count those whose capturing or launching register leaves room for both stages")
            print("to reach the margin.")
            print_class_table(figures, other, margin)
            print()
            print("Registers of each class")
            print_registers(figures)
            print()
            print("Worst paths (ns): clock network delay at launch and capture, the launching arc (clock to")
            print("output, macro access or input delay), cells and wires after it, skew with pessimism credit")
            print_paths(parse_paths(reading / f"{name}.paths"))
            print()


if __name__ == "__main__":
    main()
