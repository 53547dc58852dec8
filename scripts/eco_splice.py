#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py
# Held nets' wiring spliced back into the routed ECO
# ----------------------------------------------------------------------------
"""Usage: eco_splice.py BEFORE.def ROUTED.def HELD.txt OUT.def [BRANCHES.txt]

ROUTED.def is the layout in which the patch's nets were routed while every
other net stood as special wiring, written with the held nets unwired.
OUT.def is ROUTED.def with each held net given back its entry from
BEFORE.def, so that its wiring is exactly what it was before the route.

BRANCHES lists, as BRANCH NET, the temporary nets that joined a held net's
new pins to one of its pins. Each branch's wiring is added to its net's
entry, and the branch leaves the layout. The branch was routed with the
net's own access to that pin left out, so where the branch's Via1 lands
within a micron of a Via1 of the net, the branch's Via1 is dropped and a
Metal2 jog joins the branch to the net's Via1 instead, since two cuts so
close break the cut spacing.
"""

import re
import sys


def fail(reason):
    print(f"FAIL eco_splice: {reason}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    """Entries of a DEF section by net name, in order, with their text."""
    result = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        start = re.match(r"\s*- (\S+)", line)
        if start and current is None:
            current = start.group(1)
            result[current] = ""
            order.append(current)
        if current is None:
            fail(f"text outside an entry: {line.strip()[:60]}")
        result[current] += line
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"entry {current} does not end")
    return result, order


def routing(entry):
    """The routing elements of an entry, its text before them and after."""
    match = re.search(r"\n(\s*)\+ ROUTED ", entry)
    end = re.search(r"\s*;\s*$", entry)
    if not end:
        fail(f"entry does not end: {entry[:60]}")
    if not match:
        return [], entry[:end.start()], entry[end.start():], "      "
    body = entry[match.end():end.start()]
    if re.search(r"\n\s*\+ ", body):
        fail(f"an attribute after the routing is not handled: {entry[:60]}")
    elements = [e.strip() for e in re.split(r"\n\s*NEW\s+", body)]
    return elements, entry[:match.start()], entry[end.start():], match.group(1)


JOG_REACH = 1000


def via1_point(element):
    words = element.split()
    if words[0] != "Metal1" or not words[-1].startswith("Via1"):
        return None
    match = re.match(r"Metal1 \( (-?\d+) (-?\d+) \) Via1\S*$", element)
    if not match:
        fail(f"unread Via1 element: {element}")
    return int(match.group(1)), int(match.group(2))


def via2_point(element):
    match = re.match(r"Metal2 \( (-?\d+) (-?\d+) \) Via2\S*$", element)
    return (int(match.group(1)), int(match.group(2))) if match else None


def segment_points(element, layer):
    match = re.match(rf"{layer} \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)$", element)
    if not match:
        return None
    x0, y0 = int(match.group(1)), int(match.group(2))
    x1 = x0 if match.group(3) == "*" else int(match.group(3))
    y1 = y0 if match.group(4) == "*" else int(match.group(4))
    return (x0, y0), (x1, y1)


def jog(layer, start, end):
    """A path from START to END on LAYER, across then along."""
    elements = []
    if end[0] != start[0]:
        elements.append(f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} * )")
    if end[1] != start[1]:
        elements.append(f"{layer} ( {end[0]} {start[1]} ) ( * {end[1]} )")
    return elements


def joined(branch, net):
    """The branch's elements with each Via1 beside one of the net's turned
    into a Metal2 jog onto the net's Via1. Where the branch then comes down
    through a Via2 beside one of the net's, that Via2 and the Metal2 below
    it give way to a Metal3 jog onto the net's Via2, since the two Metal2
    landings would stand too close."""
    vias = [p for p in (via1_point(e) for e in net) if p]
    net_vias2 = [p for p in (via2_point(e) for e in net) if p]
    landed = []
    result = []
    jogs = 0
    for element in branch:
        point = via1_point(element)
        near = [v for v in vias if point and abs(v[0] - point[0]) + abs(v[1] - point[1]) <= JOG_REACH]
        if not near:
            result.append(element)
            continue
        target = min(near, key=lambda v: abs(v[0] - point[0]) + abs(v[1] - point[1]))
        jogs += 1
        if target == point:
            landed.append(point)
            continue
        if target[0] != point[0]:
            result.append(f"Metal2 ( {point[0]} {point[1]} ) ( {target[0]} * )")
        if target[1] != point[1]:
            result.append(f"Metal2 ( {target[0]} {point[1]} ) ( * {target[1]} )")

    # A branch wire that leaves a shared landing along the net's own Metal2
    # starts where that wire ends, so that the two do not lie over each other.
    for point in landed:
        for own in net:
            own_ends = segment_points(own, "Metal2")
            if not own_ends or point not in own_ends:
                continue
            far = own_ends[1] if own_ends[0] == point else own_ends[0]
            for index, element in enumerate(result):
                ends = segment_points(element, "Metal2")
                if not ends or point not in ends:
                    continue
                other = ends[1] if ends[0] == point else ends[0]
                if not (point[0] == far[0] == other[0] or point[1] == far[1] == other[1]):
                    continue
                along = abs(other[0] - point[0]) + abs(other[1] - point[1])
                covered = abs(far[0] - point[0]) + abs(far[1] - point[1])
                same_way = (other[0] - point[0]) * (far[0] - point[0]) + (other[1] - point[1]) * (far[1] - point[1]) > 0
                if not same_way:
                    continue
                if along <= covered:
                    result[index] = None
                else:
                    result[index] = f"Metal2 ( {far[0]} {far[1]} ) ( {other[0]} {other[1]} )"
            result = [e for e in result if e is not None]

    for element in list(result):
        point = via2_point(element)
        if not point:
            continue
        near = [v for v in net_vias2 if abs(v[0] - point[0]) + abs(v[1] - point[1]) <= JOG_REACH]
        if not near:
            continue
        target = min(near, key=lambda v: abs(v[0] - point[0]) + abs(v[1] - point[1]))
        result.remove(element)
        for other in list(result):
            ends = segment_points(other, "Metal2")
            if ends and point in ends:
                result.remove(other)
        result.extend(jog("Metal3", point, target))
        jogs += 1
    return result, jogs


def main():
    if len(sys.argv) not in (5, 6):
        fail("give BEFORE.def ROUTED.def HELD.txt OUT.def [BRANCHES.txt]")
    before = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    held = [line.strip() for line in open(sys.argv[3]) if line.strip()]

    before_nets, _ = entries(section(before, "NETS").group(2))
    nets = section(routed, "NETS")
    routed_nets, routed_order = entries(nets.group(2))

    for name in held:
        if name not in before_nets:
            fail(f"held net {name} is not in the layout before the route")
        if name not in routed_nets:
            fail(f"held net {name} is not in the routed layout")
        if "ROUTED" in routed_nets[name]:
            fail(f"held net {name} was routed")
        routed_nets[name] = before_nets[name]

    branches = []
    jogs = 0
    if len(sys.argv) == 6:
        branches = [line.split()[:2] for line in open(sys.argv[5]) if line.strip()]
    for branch, net in branches:
        if branch not in routed_nets or net not in routed_nets:
            fail(f"branch {branch} or its net {net} is not in the routed layout")
        if net not in held:
            fail(f"branch {branch} joins {net}, which was not held")
        added = routing(routed_nets[branch])[0]
        if not added:
            fail(f"branch {branch} of {net} was not routed")
        elements, head, tail, indent = routing(routed_nets[net])
        added, count = joined(added, elements)
        jogs += count
        routed_nets[net] = head + f"\n{indent}+ ROUTED " + f"\n{indent}NEW ".join(elements + added) + tail
        del routed_nets[branch]
        routed_order.remove(branch)
    new_nets = "".join(routed_nets[name] for name in routed_order)
    text = routed[:nets.start()] + f"NETS {len(routed_order)} ;\n" + new_nets + "END NETS\n" + routed[nets.end():]
    open(sys.argv[4], "w").write(text)
    print(f"eco_splice: {len(held)} held nets given back their wiring, {len(branches)} of them with a new branch "
          f"({jogs} landings joined to the net's own Via1), {len(routed_order) - len(held)} nets as routed")


if __name__ == "__main__":
    main()
