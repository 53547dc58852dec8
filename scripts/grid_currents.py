# ----------------------------------------------------------------------------
# grid_currents.py
# Where the supply current flows, from per-segment currents
# ----------------------------------------------------------------------------

# Usage: python3 scripts/grid_currents.py RUN_DIR [NET ...]
# RUN_DIR holds ir/NET.current.csv, ir/NET.voltage.csv and
# power/instances.tsv, as a sign-off run or the grid study leaves them.

import csv
import os
import re
import sys
import tomllib
from collections import defaultdict

import numpy as np

SUPPLY_VOLTS = 1.08
RAIL_WIDTH = 0.44
NOTCH = (1668.0, 968.0)
FEED_BOX = 4.0
CUTS_X = (300.0, 900.0, 1500.0, 1700.0, 1900.0, 2100.0, 2300.0, 2500.0, 2700.0)
CUTS_Y = (200.0, 500.0, 900.0, 1100.0, 1500.0)
ROW_PITCH = 3.78
SHEET_M1 = 0.135       # ohm per square
EM_LIMIT_M1 = 0.35     # mA/um, derated
STACK_GAP = 8.0        # um, nodes of one via stack
SPANS = (2.0, 5.0, 10.0, 20.0)
MACRO_LEF = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef")


def region(x, y):
    if y > NOTCH[1]:
        return "west leg"
    return "southern leg, west" if x <= NOTCH[0] else "southern leg, east"


def read_segments(path):
    layers = {}
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7:
            sys.exit(f"grid_currents: unexpected columns in {path}")
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row
            code0 = layers.setdefault(layer0, len(layers))
            code1 = layers.setdefault(layer1, len(layers))
            rows.append((code0, float(x0), float(y0), code1, float(x1), float(y1), float(current)))
    names = {code: name for name, code in layers.items()}
    return names, np.array(rows)


def read_cells(run, net):
    power = {}
    with open(f"{run}/power/instances.tsv") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            power[row["instance"]] = float(row["total_w"])
    # An instance's current is shared over the nodes of its supply pins.
    nodes = defaultdict(list)
    with open(f"{run}/ir/{net}.voltage.csv") as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            nodes[row["Instance"].replace("\\", "")].append(
                (float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    pins = []
    for name, places in nodes.items():
        amps = power.get(name, 0.0) / SUPPLY_VOLTS / len(places)
        pins.extend((x, y, amps, name, volts) for x, y, volts in places)
    return pins


def imbalance(seg, names, pins, feeds):
    """Metal1 nodes where the largest piece carries more than the other
    pieces and the cells' current there together. The solver writes
    unsigned currents, so this is the test that they can meet at a node."""
    pieces = defaultdict(list)
    for row in seg:
        for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
            pieces[names[int(layer)], round(x, 3), round(y, 3)].append(abs(row[6]))
    drawn = defaultdict(float)
    for x, y, amps, *_ in pins:
        drawn[round(x, 3), round(y, 3)] += amps
    found = []
    for (layer, x, y), currents in pieces.items():
        if layer != "Metal1":
            continue
        if any(abs(x - fx) <= FEED_BOX and abs(y - fy) <= FEED_BOX for fx, fy in feeds):
            continue
        largest = max(currents)
        excess = largest - (sum(currents) - largest) - drawn.get((x, y), 0.0)
        found.append((excess, layer, x, y, largest, len(currents)))
    found.sort(reverse=True)
    return len(pieces), found


def macro_boxes(run):
    """Outlines of the macros in the run's routed DEF, from the kit's LEF."""
    lef = open(MACRO_LEF).read()
    width, height = (float(value) for value in re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef).groups())
    boxes = []
    with open(f"{run}/layout/final.def") as stream:
        for line in stream:
            found = re.match(r"\s*- (\S+) RM_IHPSG13\S+ .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                x, y = int(found.group(2)) / 1000, int(found.group(3)) / 1000
                turned = found.group(4) in ("E", "W", "FE", "FW")
                boxes.append((x, y, x + (height if turned else width), y + (width if turned else height)))
    return boxes


def balance(seg, names, feeds, macros):
    """Kirchhoff's current law on the unsigned currents: at a node, no
    segment can carry more than all the others there together. Nodes on
    Metal1 and on the macros' Metal4 pins also take the current of the
    terminals that the solver ties there, so they are counted apart."""
    layers = [names[code] for code in sorted(names)]
    key0 = np.round(seg[:, 1] * 1e4).astype(np.int64) * 100_000_000 + np.round(seg[:, 2] * 1e4).astype(np.int64)
    key1 = np.round(seg[:, 4] * 1e4).astype(np.int64) * 100_000_000 + np.round(seg[:, 5] * 1e4).astype(np.int64)
    keys = np.concatenate([seg[:, 0].astype(np.int64) * 10**17 + key0, seg[:, 3].astype(np.int64) * 10**17 + key1])
    nodes, index = np.unique(keys, return_inverse=True)
    amps = np.abs(seg[:, 6])
    flow = np.bincount(index, np.concatenate([amps, amps]), len(nodes))
    ends = index.reshape(2, -1)
    tied = []
    fed = []
    for end in (0, 3):
        layer = np.array([names[int(code)] for code in seg[:, end]])
        x, y = seg[:, end + 1], seg[:, end + 2]
        on_macro = np.zeros(len(seg), bool)
        for bx0, by0, bx1, by1 in macros:
            on_macro |= (x >= bx0) & (x <= bx1) & (y >= by0) & (y <= by1)
        tied.append((layer == "Metal1") | ((layer == "Metal4") & on_macro))
        near = np.zeros(len(seg), bool)
        for fx, fy in feeds:
            near |= (layer == "TopMetal1") & (np.abs(x - fx) <= FEED_BOX) & (np.abs(y - fy) <= FEED_BOX)
        fed.append(near)
    limit = 1e-6 + 0.01 * amps
    excess = [np.where(fed[side], -np.inf, amps - (flow[ends[side]] - amps)) for side in (0, 1)]
    print("  balance by class, segments out of balance by more than 1 uA and 1% of their own current:")
    print("    class                   segments  at untied nodes  at tied nodes   largest excess, mA, where")
    for code0 in sorted(names):
        for code1 in sorted(names):
            pick = (seg[:, 0] == code0) & (seg[:, 3] == code1)
            if not pick.any():
                continue
            name = names[code0] if code0 == code1 else f"via {names[code0]}-{names[code1]}"
            untied = np.zeros(len(seg), bool)
            at_tied = np.zeros(len(seg), bool)
            for side in (0, 1):
                over = excess[side] > limit
                untied |= over & ~tied[side]
                at_tied |= over & tied[side]
            worst = np.where(pick, np.maximum(excess[0], excess[1]), -np.inf)
            i = int(np.argmax(worst))
            where = f"{worst[i] * 1e3:.4f} at ({seg[i, 1]:.2f}, {seg[i, 2]:.2f})" if worst[i] > 0 else "-"
            print(f"    {name:22s} {pick.sum():9d}  {(pick & untied).sum():15d}  {(pick & at_tied).sum():13d}   {where}")


def rail_spans(seg, names, run, net):
    """Rail currents read from the terminal voltages alone, over spans of
    at least a given length that cross no via stack: the voltage difference
    of the two end terminals over the rail's resistance between them."""
    code = {name: index for index, name in names.items()}
    stacks = defaultdict(list)
    pick = (seg[:, 0] == code["Metal1"]) & (seg[:, 3] == code["Metal2"])
    for x, y in seg[pick][:, 1:3]:
        stacks[round(y, 2)].append(x)
    regions = {}
    for y, places in stacks.items():
        places.sort()
        merged = [[places[0], places[0]]]
        for x in places[1:]:
            if x - merged[-1][1] <= STACK_GAP:
                merged[-1][1] = x
            else:
                merged.append([x, x])
        regions[y] = merged
    terminals = defaultdict(list)
    with open(f"{run}/ir/{net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            y = float(row["Y location"])
            rail = round(round(y / ROW_PITCH) * ROW_PITCH, 2)
            if abs(y - rail) <= 0.6:
                terminals[rail].append((float(row["X location"]), float(row["Voltage"])))
    limit = EM_LIMIT_M1 * RAIL_WIDTH * 1e-3
    print("  Metal1 rail currents from terminal voltages alone, worst over spans of at least:")
    for shortest in SPANS:
        worst = (0.0, 0.0, 0.0, 0.0)
        for y, placed in terminals.items():
            placed.sort()
            cuts = regions.get(y, [])
            start = 0
            for index in range(1, len(placed)):
                west, east = placed[start][0], placed[index][0]
                if any(west < x1 and east > x0 for x0, x1 in cuts):
                    start = index
                    continue
                if east - west < shortest:
                    continue
                amps = abs(placed[start][1] - placed[index][1]) / (SHEET_M1 * (east - west) / RAIL_WIDTH)
                if amps > worst[0]:
                    worst = (amps, west, east, y)
                start = index
        print(f"    {shortest:4.0f} um: {worst[0] / limit:5.2f} of the limit, from {worst[1]:.2f} to {worst[2]:.2f}"
              f" at y {worst[3]:.2f}")


def main():
    run = sys.argv[1]
    nets = sys.argv[2:] or ["VDD", "VSS"]
    macros = macro_boxes(run)
    for net in nets:
        names, seg = read_segments(f"{run}/ir/{net}.current.csv")
        code = {name: index for index, name in names.items()}
        pins = read_cells(run, net)
        print(f"==== {net}: {len(seg)} segments, {len(pins)} cell pins, "
              f"{sum(p[2] for p in pins) * 1e3:.2f} mA drawn")

        # Current by region
        drawn = defaultdict(float)
        for x, y, amps, *_ in pins:
            drawn[region(x, y)] += amps
        for name in ("west leg", "southern leg, west", "southern leg, east"):
            print(f"  drawn in {name:20s} {drawn[name] * 1e3:7.2f} mA")

        same = seg[:, 0] == seg[:, 3]
        horizontal = same & (np.abs(seg[:, 2] - seg[:, 5]) < 1e-6)
        vertical = same & (np.abs(seg[:, 1] - seg[:, 4]) < 1e-6)

        top = code["TopMetal1"]

        # Feed currents: TopMetal1 pieces with one end in a feed box
        with open("signoff/carrier_sync.limits.toml", "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"][net]
        print("  feeds, mA out of each feed box on TopMetal1:")
        for _, fx, fy in sources:
            inside0 = (np.abs(seg[:, 1] - fx) <= FEED_BOX) & (np.abs(seg[:, 2] - fy) <= FEED_BOX)
            inside1 = (np.abs(seg[:, 4] - fx) <= FEED_BOX) & (np.abs(seg[:, 5] - fy) <= FEED_BOX)
            pick = (seg[:, 0] == top) & (seg[:, 3] == top) & (inside0 != inside1)
            print(f"    ({fx:7.1f}, {fy:7.1f}) {seg[pick, 6].sum() * 1e3:7.2f}")

        # Lateral current across vertical cuts, by layer, within the
        # southern leg; positive flows east
        print("  current across x cuts in the southern leg (y < 968), mA, + flows east:")
        for cut in CUTS_X:
            across = horizontal & (np.minimum(seg[:, 1], seg[:, 4]) < cut) & (np.maximum(seg[:, 1], seg[:, 4]) >= cut) \
                & (seg[:, 2] < NOTCH[1])
            line = []
            for layer in ("Metal1", "Metal5", "TopMetal1"):
                if layer not in code:
                    continue
                pick = across & (seg[:, 0] == code[layer])
                direction = np.sign(seg[pick, 4] - seg[pick, 1])
                flow = seg[pick, 6] * direction
                line.append(f"{layer} {flow.sum() * 1e3:7.2f} (|max| {np.abs(flow).max(initial=0) * 1e3:.3f})")
            print(f"    x = {cut:6.0f}: " + ", ".join(line))
        print("  current across y cuts, mA, + flows north:")
        for cut in CUTS_Y:
            across = vertical & (np.minimum(seg[:, 2], seg[:, 5]) < cut) & (np.maximum(seg[:, 2], seg[:, 5]) >= cut)
            line = []
            for layer in ("TopMetal1",):
                pick = across & (seg[:, 0] == code[layer])
                direction = np.sign(seg[pick, 5] - seg[pick, 2])
                flow = seg[pick, 6] * direction
                east = seg[pick, 1] > NOTCH[0]
                line.append(f"{layer} {flow.sum() * 1e3:7.2f}, of which x > 1668: {flow[east].sum() * 1e3:7.2f}")
            print(f"    y = {cut:6.0f}: " + ", ".join(line))

        # Current balance at the nodes
        feeds = [(fx, fy) for _, fx, fy in sources]
        balance(seg, names, feeds, macros)
        rail_spans(seg, names, run, net)
        count, found = imbalance(seg, names, pins, feeds)
        print(f"  Metal1 nodes out of balance, of {count} nodes: {sum(1 for f in found if f[0] > 1e-6)} by more than 1 uA, "
              f"{sum(1 for f in found if f[0] > 1e-5)} by more than 10 uA; the largest:")
        for excess, layer, x, y, largest, number in found[:5]:
            print(f"    {layer} ({x:.2f}, {y:.2f}): {excess * 1e3:.4f} mA over, largest piece {largest * 1e3:.4f} mA "
                  f"of {number}")

        # Worst Metal1 rail segments against the current of their own cells
        rails = horizontal & (seg[:, 0] == code["Metal1"])
        index = np.flatnonzero(rails)
        order = index[np.argsort(-np.abs(seg[index, 6]))]
        print("  worst Metal1 rail segments:")
        print("    x0       x1       y        mA      mA/um   flow   cells' own mA on the rail within 35 um")
        shown = []
        for i in order:
            x0, y0, x1, y1, amps = seg[i, 1], seg[i, 2], seg[i, 4], seg[i, 5], seg[i, 6]
            x0, x1 = min(x0, x1), max(x0, x1)
            if any(abs(y0 - y) < 0.01 and abs(x0 - x) < 20 for x, y in shown):
                continue
            shown.append((x0, y0))
            rail = [p for p in pins if abs(p[1] - y0) < 0.6]
            own = sum(p[2] for p in rail if abs(p[0] - (x0 + x1) / 2) <= 35.0)
            # Current runs from the higher to the lower voltage on either
            # rail, so the nearest pins on each side give its direction.
            west = max((p for p in rail if p[0] <= x0), key=lambda p: p[0], default=None)
            east = min((p for p in rail if p[0] >= x1), key=lambda p: p[0], default=None)
            if west is None or east is None or west[4] == east[4]:
                direction = "?"
            else:
                direction = "west" if east[4] > west[4] else "east"
            print(f"    {x0:8.2f} {x1:8.2f} {y0:8.2f} {abs(amps) * 1e3:7.4f} {abs(amps) * 1e3 / RAIL_WIDTH:7.4f}  "
                  f"{direction:5s}  {own * 1e3:.4f}")
            if len(shown) == 10:
                break


main()
