#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spef_merge.py
# Start parasitics with the changed nets extracted anew
# ----------------------------------------------------------------------------
"""Usage: eco_spef_merge.py START.spef ROUTED.spef NETS.txt OUT.spef

START.spef is a corner's sign-off parasitics of the start. ROUTED.spef is
the routed change extracted with sign-off's rules and cut resistances at
nominal capacitance. OUT.spef is START.spef with the D_NET of every net in
NETS.txt, of every net that the start lacks, and of every neighbour, taken
from ROUTED.spef, in START.spef's units, so that a corner's scale of
capacitance applies to it as to the rest. A neighbour is a net coupled to a
listed net in either file, whose coupling the change has added, moved or
removed. Coupling between a taken net and any other net is grounded on both
sides, since the two extractions number their nodes apart. A listed net
without wire in the routed change, such as a tie left with its tie cell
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


def token_of(block):
    return block.split(None, 2)[1]


def net_of(block, names):
    token = token_of(block)
    return plain(names.get(token, token))


# A pin node carries its instance's name before the colon, so a net's pins
# are read from its connections.
def pins_of(block):
    section = None
    pins = set()
    for line in block.splitlines()[1:]:
        words = line.split()
        if words and words[0] in ("*I", "*P") and section == "*CONN":
            pins.add(words[1])
        elif words and words[0].startswith("*"):
            section = words[0]
    return pins


def couplings(block):
    section = None
    for line in block.splitlines()[1:]:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
        elif section == "*CAP" and len(words) == 4:
            yield words[1], words[2]


class Nodes:
    def __init__(self, blocks):
        self.tokens = {token_of(block) for block in blocks}
        self.pins = set().union(*(pins_of(block) for block in blocks))

    def __contains__(self, node):
        return node in self.pins or node.split(":")[0] in self.tokens


def coupled(block, nodes):
    return any(first in nodes or second in nodes for first, second in couplings(block))


# A coupling line has two nodes and a value; it becomes a ground line on its
# own net's node.
def grounded(block):
    own = Nodes([block])
    lines = []
    in_cap = False
    for line in block.splitlines(keepends=True):
        if line.startswith("*"):
            in_cap = line.startswith("*CAP")
        words = line.split()
        if in_cap and len(words) == 4:
            node = words[2] if words[2] in own and words[1] not in own else words[1]
            line = f"{words[0]} {node} {words[3]}\n"
        lines.append(line)
    return "".join(lines)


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

    # Neighbours in either file
    near = set()
    for names, blocks in ((start_names, start_blocks), (routed_names, routed_blocks)):
        listed = Nodes([block for block in blocks if net_of(block, names) in wanted])
        near |= {net_of(block, names) for block in blocks
                 if net_of(block, names) not in wanted and coupled(block, listed)}

    start_nets = {net_of(block, start_names) for block in start_blocks}
    routed = {}
    for block in routed_blocks:
        net = net_of(block, routed_names)
        if net in wanted or net in near or net not in start_nets:
            routed[net] = block
    unwired = wanted - set(routed)

    # Names in the routed blocks are written out in full.
    def unmapped(block):
        return re.sub(r"\*\d+(?=[:\s])", lambda m: routed_names.get(m.group(0), m.group(0)), block)

    replaced = set(routed) | unwired
    taken = Nodes([block for block in start_blocks if net_of(block, start_names) in replaced])
    out = [start_header]
    kept = 0
    for block in start_blocks:
        net = net_of(block, start_names)
        if net in replaced:
            continue
        if coupled(block, taken):
            block = grounded(block)
        out.append(block)
        kept += 1
    for net, block in sorted(routed.items()):
        out.append(grounded(unmapped(block)))
    open(sys.argv[4], "w").write("".join(out))
    print(f"eco_spef_merge: {kept} nets of the start, {len(routed)} nets of the routed extraction "
          f"({len(set(routed) - wanted - near)} new to the start, {len(near & set(routed))} neighbours), "
          f"{len(unwired)} listed nets without wire")


if __name__ == "__main__":
    main()
