#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_trim.py
# Vias onto pins taken off their nets removed
# ----------------------------------------------------------------------------
"""Usage: eco_trim.py IN.def BOXES.txt OUT.def

BOXES lists each pin that a metal-only change took off its start net, as
net, instance, pin and the pin's box in database units. The net's Via1
onto the pin, and any Metal1 piece inside the pin, leave the net's wiring,
and so do the Metal2 and Metal3 pieces and Via2 that led only to it, so
that the pin is free for its new net. Every shape on Metal4 and above, and
every Via3, stays as it was. A net left with no load and no wire above
Metal3 loses its wiring. The script fails if a shape of the net still
touches the pin after the trim.
"""

import re
import sys
from collections import defaultdict

UPPER = re.compile(r"^(Metal4|Metal5|TopMetal\d|Via3|Via4|TopVia\d)")


def fail(reason):
    print(f"FAIL eco_trim: {reason}")
    sys.exit(1)


def points_of(element):
    """Absolute points of a routing element, with * taken from the point before."""
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element.split("RECT")[0]):
        last = points[-1] if points else (None, None)
        px = last[0] if x == "*" else int(x)
        py = last[1] if y == "*" else int(y)
        points.append((px, py))
    return points


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def parse(element):
    words = element.split()
    layer = words[0]
    via = None
    if not element.rstrip().endswith(")") and "RECT" not in element:
        via = words[-1]
    return layer, points_of(element), via


VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5")}


def on_segment(point, layer, element):
    """Whether POINT lies on ELEMENT, a wire or patch of LAYER, or is a via
    end of it."""
    e_layer, points, via = parse(element)
    if via:
        cut = via.split("_")[0]
        if points and points[-1] == point and layer in VIA_LAYERS.get(cut, ()):
            return True
        if e_layer != layer:
            return False
    elif e_layer != layer:
        return False
    if "RECT" in element:
        return bool(points) and points[0] == point
    for a, b in zip(points, points[1:]):
        if min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= point[1] <= max(a[1], b[1]):
            return True
    return len(points) == 1 and points[0] == point and not via


def prune(elements):
    """Takes off Metal2 and Metal3 wires, patches and Via2 that lead nowhere,
    until none is left."""
    removed = 0
    while True:
        dangling = None
        for index, element in enumerate(elements):
            layer, points, via = parse(element)
            others = elements[:index] + elements[index + 1:]
            if via and via.startswith("Via2") and len(points) == 1:
                point = points[0]
                below = any(on_segment(point, "Metal2", o) for o in others)
                above = any(on_segment(point, "Metal3", o) for o in others)
                if not (below and above):
                    dangling = index
                    break
            elif layer in ("Metal2", "Metal3") and not via and "RECT" not in element and len(points) == 2:
                if not all(any(on_segment(p, layer, o) for o in others) for p in points):
                    dangling = index
                    break
            elif layer in ("Metal2", "Metal3") and "RECT" in element:
                if not any(on_segment(points[0], layer, o) for o in others):
                    dangling = index
                    break
        if dangling is None:
            return elements, removed
        del elements[dangling]
        removed += 1


def trim(entry, boxes, unloaded, on_block=False):
    """Returns the entry without the trimmed elements, and their count."""
    match = re.search(r"\n(\s*)\+ ROUTED ", entry)
    if not match:
        return entry, 0
    head = entry[:match.start()]
    body = entry[match.end():]
    tail = ""
    end = re.search(r"\s*;\s*$", body)
    if end:
        tail = body[end.start():]
        body = body[:end.start()]
    rest = ""
    extra = re.search(r"\n\s*\+ (?!ROUTED)", body)
    if extra:
        rest = body[extra.start():]
        body = body[:extra.start()]
    elements = [e.strip() for e in re.split(r"\n\s*NEW\s+", body)]

    if unloaded and not any(UPPER.match(e.split()[0]) or (parse(e)[2] and UPPER.match(parse(e)[2]))
                            for e in elements):
        return head + rest + tail, len(elements)

    kept = []
    removed = 0
    for element in elements:
        layer, points, via = parse(element)
        hit = any(inside(points[-1], box) for box in boxes) if points else False
        if via and via.startswith("Via1") and hit:
            removed += 1
            if len(points) > 1:
                kept.append(element.rsplit(None, 1)[0])
            continue
        if layer == "Metal1" and "RECT" not in element and points and all(
                any(inside(p, box) for box in boxes) for p in points) and not via:
            removed += 1
            continue
        kept.append(element)
    # A wire may end on a block's pin without a via, so a net that reaches
    # a block is not pruned.
    if not on_block:
        kept, pruned = prune(kept)
        removed += pruned

    # Nothing of the net may touch a freed pin.
    for element in kept:
        layer, points, via = parse(element)
        if via and via.startswith("Via1") and any(inside(points[-1], box) for box in boxes):
            fail(f"a Via1 of the net stays on a freed pin: {element}")
        if layer == "Metal1" and points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            for box in boxes:
                if min(xs) <= box[2] and max(xs) >= box[0] and min(ys) <= box[3] and max(ys) >= box[1]:
                    fail(f"a Metal1 piece of the net runs over a freed pin: {element}")
    if not kept:
        return head + rest + tail, removed
    indent = match.group(1)
    text = head + f"\n{indent}+ ROUTED " + f"\n{indent}NEW ".join(kept) + rest + tail
    return text, removed


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    boxes = defaultdict(list)
    for line in open(sys.argv[2]):
        words = line.split()
        if len(words) != 7:
            fail(f"box line not NET INST PIN X0 Y0 X1 Y1: {line.strip()}")
        boxes[words[0]].append(tuple(int(w) for w in words[3:]))

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    section = text[start:end]
    found = set()
    total = 0

    def replace(match):
        nonlocal total
        entry = match.group(0)
        name = match.group(1)
        if name not in boxes:
            return entry
        found.add(name)
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        unloaded = len(pins) <= 1
        on_block = any(not masters.get(inst, "sg13g2_").startswith("sg13g2_") for inst, _ in pins if inst != "PIN")
        result, count = trim(entry, boxes[name], unloaded, on_block)
        total += count
        return result

    section = re.sub(r"^\s*- (\S+) .*?;\s*$", replace, section, flags=re.M | re.S)
    missing = set(boxes) - found
    if missing:
        fail(f"nets not in the DEF: {' '.join(sorted(missing))}")
    open(sys.argv[3], "w").write(text[:start] + section + text[end:])
    print(f"eco_trim: {total} routing elements taken off {len(found)} nets at {sum(map(len, boxes.values()))} freed pins")


if __name__ == "__main__":
    main()
