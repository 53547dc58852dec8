# ----------------------------------------------------------------------------
# grid_currents.py
# Where the supply current flows, from per-segment currents
# ----------------------------------------------------------------------------

# Usage: python3 scripts/grid_currents.py RUN_DIR [NET ...]
# RUN_DIR holds ir/NET.current.csv, ir/NET.voltage.csv and
# power/instances.tsv, as a sign-off run or the grid study leaves them.

import csv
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


def main():
    run = sys.argv[1]
    nets = sys.argv[2:] or ["VDD", "VSS"]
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
