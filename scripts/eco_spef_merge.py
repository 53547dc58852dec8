#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spef_merge.py
# Start parasitics with the changed nets extracted anew
# ----------------------------------------------------------------------------
"""Usage: eco_spef_merge.py START.spef ROUTED.spef NETS.txt OUT.spef

START.spef is a corner's sign-off parasitics of the start. ROUTED.spef is
the routed change extracted with sign-off's rules and cut resistances at
nominal capacitance. OUT.spef is START.spef with the D_NET of every net in
NETS.txt, and of every net that the start lacks, taken from ROUTED.spef, in
START.spef's units, so that a corner's scale of capacitance applies to it as
to the rest. Coupling between a taken net and any other net is grounded on
both sides, since the two extractions number their nodes apart. A listed
net without wire in the routed change, such as a tie left with its tie cell
alone, has no D_NET there and none in OUT. Names are compared without
their escapes. Fails on units other than sign-off's.
"""

import re
import sys


def fail(reason):
    print(f"FAIL eco_spef_merge: {reason}")
    sys.exit(1)


def read(path):
    text = open(path).read()
    start = text.find("\n*D_NET ")
    if start < 0:
        fail(f"{path} has no D_NET")
    header = text[:start + 1]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", header, re.M))
    blocks = re.findall(r"^\*D_NET .*?^\*END\n", text[start + 1:], re.M | re.S)
    units = dict(re.findall(r"^\*(C_UNIT|R_UNIT) (.+)$", header, re.M))
    return header, names, blocks, units


def plain(name):
    return name.replace("\\", "")


def net_of(block, names):
    token = block.split(None, 2)[1]
    return plain(names.get(token, token))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    start_header, start_names, start_blocks, start_units = read(sys.argv[1])
    routed_header, routed_names, routed_blocks, routed_units = read(sys.argv[2])
    wanted = {plain(line.strip()) for line in open(sys.argv[3]) if line.strip()}

    if routed_units.get("R_UNIT") != start_units.get("R_UNIT"):
        fail(f"resistance units differ: {routed_units.get('R_UNIT')} and {start_units.get('R_UNIT')}")
    if not re.match(r"1(\.0*)? PF$", routed_units.get("C_UNIT", "")) or "PF" not in start_units.get("C_UNIT", ""):
        fail(f"the routed extraction is not at nominal capacitance in PF: {routed_units.get('C_UNIT')}")

    start_nets = {net_of(block, start_names): index for index, block in enumerate(start_blocks)}
    routed = {}
    for block in routed_blocks:
        net = net_of(block, routed_names)
        if net in wanted or net not in start_nets:
            routed[net] = block
    unwired = wanted - set(routed)

    # Names in the routed blocks are written out in full.
    def unmapped(block):
        return re.sub(r"\*\d+(?=[:\s])", lambda m: routed_names.get(m.group(0), m.group(0)), block)

    # A coupling line has two nodes and a value; it becomes a ground line
    # on its own net's node.
    def grounded(block, own):
        lines = []
        in_cap = False
        for line in block.splitlines(keepends=True):
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*") and not line.startswith("*CAP"):
                in_cap = line.startswith("*CAP")
            words = line.split()
            if in_cap and len(words) == 4:
                node = words[1] if own(words[1]) else words[2]
                line = f"{words[0]} {node} {words[3]}\n"
            lines.append(line)
        return "".join(lines)

    taken_start = {key for key, name in start_names.items() if plain(name) in wanted | set(routed)}
    taken_names = {name for key, name in routed_names.items() if plain(name) in routed}

    def start_own(block):
        token = block.split(None, 2)[1]
        return lambda node: node.split(":")[0] == token

    out = [start_header]
    kept = 0
    for block in start_blocks:
        net = net_of(block, start_names)
        if net in routed or net in unwired:
            continue
        if any(f"{key}:" in block for key in taken_start) or any(f"{name}:" in block for name in taken_names):
            block = grounded(block, start_own(block))
        out.append(block)
        kept += 1
    for net, block in sorted(routed.items()):
        block = unmapped(block)
        out.append(grounded(block, lambda node, net=net: plain(node.split(":")[0]) == net))
    open(sys.argv[4], "w").write("".join(out))
    print(f"eco_spef_merge: {kept} nets of the start, {len(routed)} nets of the routed extraction "
          f"({len(set(routed) - wanted)} new to the start), {len(unwired)} listed nets without wire")


if __name__ == "__main__":
    main()
