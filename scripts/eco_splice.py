#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py
# Held nets' wiring spliced back into the routed ECO
# ----------------------------------------------------------------------------
"""Usage: eco_splice.py BEFORE.def ROUTED.def HELD.txt OUT.def

ROUTED.def is the layout in which the patch's nets were routed while every
other net stood as special wiring, written with the held nets unwired.
OUT.def is ROUTED.def with each held net given back its entry from
BEFORE.def, so that its wiring is exactly what it was before the route.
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


def main():
    if len(sys.argv) != 5:
        fail("give BEFORE.def ROUTED.def HELD.txt OUT.def")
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
    new_nets = "".join(routed_nets[name] for name in routed_order)
    text = routed[:nets.start()] + f"NETS {len(routed_order)} ;\n" + new_nets + "END NETS\n" + routed[nets.end():]
    open(sys.argv[4], "w").write(text)
    print(f"eco_splice: {len(held)} held nets given back their wiring, {len(routed_order) - len(held)} nets as routed")


if __name__ == "__main__":
    main()
