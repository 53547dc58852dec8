#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_abstracts.py
# Pins and outline of two abstracts compared
# ----------------------------------------------------------------------------
"""Usage: compare_abstracts.py BEFORE.lef AFTER.lef

Compares the macro's size, origin and class, every pin's direction, use and
shapes, the order of the signal pins along each edge, and the outline on the
overlap layer. Other obstructions may differ.
Exit 0 when all are equal, 1 on a difference, 2 when a file can't be read.
"""

import re
import sys

NAME = "compare_abstracts"


def cannot_run(reason):
    print(f"FAIL {NAME}: cannot run: {reason}")
    sys.exit(2)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    macro = {}
    pins = {}
    outline = []
    section = None
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            section = "macro"
        elif section == "macro" and words[0] in ("CLASS", "ORIGIN", "SIZE", "FOREIGN"):
            macro[words[0]] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = []
        elif section == "pin" and words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = "macro"
        elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin].append(" ".join(words))
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "pin":
                pins[pin].append(f"LAYER {layer}")
        elif words[0] in ("RECT", "POLYGON"):
            shape = " ".join(words)
            if section == "pin":
                pins[pin].append(shape)
            elif section == "obs" and layer == "OVERLAP":
                outline.append(shape)
        elif words[0] == "OBS":
            section = "obs"
    if not pins or "SIZE" not in macro:
        cannot_run(f"{path} holds no macro with pins")
    return macro, pins, outline


def edge_order(pins):
    """Signal pins along each edge: a pin across a horizontal edge is
    upright, and its edge is its layer and lower y; likewise sideways."""
    edges = {}
    for pin, lines in pins.items():
        layer = next((line.split()[1] for line in lines if line.startswith("LAYER")), None)
        rect = next((line.split()[1:5] for line in lines if line.startswith("RECT")), None)
        if layer is None or rect is None or any(line.startswith(("USE POWER", "USE GROUND")) for line in lines):
            continue
        x0, y0, x1, y1 = (float(value) for value in rect)
        if y1 - y0 > x1 - x0:
            edges.setdefault((layer, "y", y0), []).append(((x0 + x1) / 2, pin))
        else:
            edges.setdefault((layer, "x", x0), []).append(((y0 + y1) / 2, pin))
    return {edge: [pin for _, pin in sorted(found)] for edge, found in edges.items()}


def main():
    if len(sys.argv) != 3:
        cannot_run("give BEFORE.lef AFTER.lef")
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    findings = []
    for key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN"):
        if before[0].get(key) != after[0].get(key):
            findings.append(f"{key} {before[0].get(key)} is {after[0].get(key)}")
    for pin in sorted(set(before[1]) | set(after[1])):
        if pin not in after[1]:
            findings.append(f"pin {pin} removed")
        elif pin not in before[1]:
            findings.append(f"pin {pin} added")
        elif before[1][pin] != after[1][pin]:
            findings.append(f"pin {pin} differs")
    before_order = edge_order(before[1])
    after_order = edge_order(after[1])
    for edge in sorted(set(before_order) | set(after_order)):
        if before_order.get(edge) != after_order.get(edge):
            layer, axis, position = edge
            findings.append(f"pin order on the {layer} edge at {axis} = {position:g} differs")
    if sorted(before[2]) != sorted(after[2]):
        findings.append("outline on the overlap layer differs")
    if not before[2]:
        findings.append("no outline on the overlap layer")
    if findings:
        print(f"FAIL {NAME}: {len(findings)} differences: " + "; ".join(findings[:8]))
        sys.exit(1)
    print(f"PASS {NAME}: {len(before[1])} pins, their order along {len(before_order)} edges and the outline "
          f"({len(before[2])} shapes) equal, size {before[0]['SIZE']}")


if __name__ == "__main__":
    main()
