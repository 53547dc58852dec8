#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_layer_changes.py
# Routing layers and cuts that differ between two DEFs
# ----------------------------------------------------------------------------
"""Usage: def_layer_changes.py START.def FINAL.def

Prints, for each routing and cut layer, the wire segments and vias that
stand in one DEF and not the other, over every net and special net, and
the nets that carry them. Exits 1 when a DEF has no NETS section or a
routing statement that cannot be read.
"""

import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(reason):
    print(f"FAIL def_layer_changes: {reason}")
    sys.exit(1)


def via_layers(text):
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for block in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            cuts = re.findall(r"\+ LAYERS \S+ (\S+) \S+", block)
            cuts += [layer for layer in re.findall(r"\+ RECT (\S+)", block) if "via" in layer.lower()]
            if cuts:
                layers[name.group(1)] = cuts[0]
    return layers


def cut_of(via, generated):
    if via in generated:
        return generated[via]
    match = re.match(r"(TopVia\d|Via\d|Cont)", via, re.I)
    if not match:
        fail(f"via {via} names no cut layer")
    return match.group(1)


def shapes(path):
    text = open(path).read()
    generated = via_layers(text)
    found = defaultdict(Counter)
    nets = defaultdict(set)
    read = False
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            if section == "NETS":
                fail(f"{path} has no NETS section")
            continue
        read = True
        for statement in body.group(1).split(";"):
            name = re.search(r"^\s*-\s+(\S+)", statement)
            if not name:
                continue
            net = name.group(1)
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", statement)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                if section == "SPECIALNETS" and len(words) > 1 and re.match(r"^\d", words[1]):
                    width = words[1]
                    rest = part.split(None, 2)[2] if len(words) > 2 else ""
                else:
                    width = ""
                    rest = part.split(None, 1)[1] if len(words) > 1 else ""
                rest = re.sub(r"\+ SHAPE \S+", "", rest)
                points = POINT.findall(rest)
                tail = re.sub(r"\(.*?\)", " ", rest).split()
                if not points:
                    fail(f"{path}: net {net}: no point in '{part.strip()[:80]}'")
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                    if last is not None:
                        key = (net, width, last, (x, y))
                        found[layer][key] += 1
                        nets[layer].add(net)
                    last = (x, y)
                skip = False
                for word in tail:
                    if skip:
                        skip = False
                        continue
                    if word in ("TAPERRULE", "STYLE", "MASK"):
                        skip = True
                        continue
                    if word in ("RECT", "VIRTUAL", "TAPER") or re.match(r"^[\d.-]+$", word):
                        continue
                    if word.startswith("+"):
                        break
                    cut = cut_of(word, generated)
                    found[cut][(net, word, last)] += 1
                    nets[cut].add(net)
    if not read:
        fail(f"{path} has no routing")
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: def_layer_changes.py START.def FINAL.def")
    start = shapes(sys.argv[1])
    final = shapes(sys.argv[2])
    print(f"{'layer':<10} {'removed':>8} {'added':>8} {'nets':>6}")
    changed = []
    for layer in sorted(set(start) | set(final)):
        removed = start[layer] - final[layer]
        added = final[layer] - start[layer]
        nets = {key[0] for key in removed} | {key[0] for key in added}
        print(f"{layer:<10} {sum(removed.values()):>8} {sum(added.values()):>8} {len(nets):>6}")
        if removed or added:
            changed.append(layer)
    print("changed: " + (" ".join(changed) if changed else "none"))


if __name__ == "__main__":
    main()
