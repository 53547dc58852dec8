#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slow_clock_wires.py
# Copy of a SPEF with forty times the resistance on clock nets
# ----------------------------------------------------------------------------

import re
import sys

FACTOR = 40.0
CLOCK_NET = re.compile(r"^(core_clk|apb_clk|clock_|clknet_)")

source, target = sys.argv[1], sys.argv[2]
clock_ids = set()
section = None
in_clock_net = False
scaled = 0
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "net"
            in_clock_net = line.split()[1] in clock_ids
        elif section == "map" and line.startswith("*"):
            index, _, net = line.strip().partition(" ")
            if CLOCK_NET.match(net):
                clock_ids.add(index)
        if section == "net" and line.startswith("*RES"):
            section = "res"
        elif section == "res" and line.startswith("*END"):
            section = "net"
        elif section == "res" and in_clock_net:
            fields = line.split()
            if len(fields) == 4:
                fields[3] = f"{float(fields[3]) * FACTOR:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
        out.write(line)
if not scaled:
    sys.exit("no clock net resistance found")
