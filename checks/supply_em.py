# ----------------------------------------------------------------------------
# supply_em.py
# Supply electromigration against the derated LEF limits
# ----------------------------------------------------------------------------

# Run as: openroad -python -exit checks/supply_em.py, with EM_DEF, EM_CURRENTS
# (folder of NET.current.csv), EM_LEF (technology LEF with the limits),
# EM_LEFS (LEFs the layout was made with, technology first) and EM_OUT set.
# EM_NAME names the check (default supply_em). With EM_POWERS (instance
# powers, tab separated), each cell's own Metal1 pin metal is judged from
# its current as well. With EM_RAILS=voltages, EM_POWERS and EM_SOURCES (feed
# points as NET=x,y;x,y ...), only the segments whose currents balance at
# their nodes are judged from the currents: the Metal1 rails are bounded from
# the node voltages, or from the Via1 currents of their via stacks, and each
# cell's current, and the macros' supply pins from the currents of the vias
# on them and the macro's own current. EM_BAR (default 1) fails the check
# above that share of the limit too. Exit 0 pass, 1 over the limit, above
# the bar or out of balance, 2 the check could not run.

import csv
import math
import os
import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
DERATE = 0.35          # 70% of half the LEF's DC limit
PLAN = {"Metal1": 0.35, "Metal2": 0.7, "Metal3": 0.7, "Metal4": 0.7, "Metal5": 0.7,
        "TopMetal1": 5.25, "Via1": 0.14, "Via2": 0.14, "Via3": 0.14, "Via4": 0.14, "TopVia1": 0.49}
BIN = 20.0             # um, for the shape index
NODE_REACH = 5.0       # um, from a via segment's node to its via
name = os.environ.get("EM_NAME", "supply_em")
# Share of the derated limit above which the check fails, where it is held
# to the grid's aim rather than to the limit itself
BAR_TEXT = os.environ.get("EM_BAR", "1.0")
SUPPLY_VOLTS = 1.08


def cannot_run(reason):
    print(f"FAIL {name}: cannot run: {reason}")
    sys.stdout.flush()
    os._exit(2)


def setting(key):
    value = os.environ.get(key)
    if not value:
        cannot_run(f"{key} is not set")
    return value


# ----------------------------------------------------------------------------
# Limits from the technology LEF
# ----------------------------------------------------------------------------

def lef_limits(path):
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run(str(error))
    limits = {}
    for layer, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        body = re.sub(r"#[^\n]*", "", body)
        found = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        if found:
            limits[layer] = float(found.group(1)) * DERATE
        elif "DCCURRENTDENSITY" in body:
            cannot_run(f"the DC limit of {layer} is a table, which this check does not read")
    missing = [layer for layer in PLAN if layer not in limits]
    if missing:
        cannot_run(f"no DCCURRENTDENSITY for {', '.join(missing)} in {path}")
    return limits


# ----------------------------------------------------------------------------
# Shapes of the supply nets
# ----------------------------------------------------------------------------

class ShapeIndex:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box):
        x0, y0, x1, y1 = box[:4]
        for i in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
            for j in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
                self.bins[layer, i, j].append(box)

    def near(self, layer, x, y):
        i, j = math.floor(x / BIN), math.floor(y / BIN)
        return {box for di in (-1, 0, 1) for dj in (-1, 0, 1) for box in self.bins.get((layer, i + di, j + dj), ())}

    def covering(self, layer, x, y, slack=0.002):
        return [box for box in self.bins.get((layer, math.floor(x / BIN), math.floor(y / BIN)), ())
                if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack]


def box_distance(boxes, x, y):
    return min((math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for box in boxes),
               default=math.inf)


def read_layout(lefs, def_path):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    for lef in lefs:
        if not os.path.isfile(lef):
            cannot_run(f"no LEF at {lef}")
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None:
        cannot_run(f"no block read from {def_path}")
    unit = float(block.getDbUnitsPerMicron())

    def um(rect):
        return (rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)

    layouts = {}
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            cannot_run(f"no net {net_name} in {def_path}")
        wires = ShapeIndex()
        vias = ShapeIndex()
        cuts = []
        rails = []
        macro_pins = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    wires.add(box.getTechLayer().getName(), um(box) + ("grid",))
                    if box.getTechLayer().getName() == "Metal1":
                        rails.append(um(box))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                shapes = defaultdict(list)
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    shapes[layer.getName(), layer.getType()].append(
                        ((shape.xMin() + x) / unit, (shape.yMin() + y) / unit,
                         (shape.xMax() + x) / unit, (shape.yMax() + y) / unit))
                cut = [(layer, boxes) for (layer, kind), boxes in shapes.items() if kind == "CUT"]
                if len(cut) != 1:
                    cannot_run(f"via {via.getName()} has {len(cut)} cut layers")
                record = {"cut": cut[0][0], "cuts": len(cut[0][1]), "current": 0.0,
                          "where": ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit),
                          "via": via.getName()}
                record["boxes"] = {layer: boxes for (layer, kind), boxes in shapes.items() if kind != "CUT"}
                cuts.append(record)
                for (layer, kind), boxes in shapes.items():
                    for shape in boxes:
                        if kind != "CUT":
                            wires.add(layer, shape + ("grid",))
                        vias.add(record["cut"], shape + (len(cuts) - 1,))
        # supply pins of cells and macros carry grid current too
        for inst in block.getInsts():
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("POWER", "GROUND"):
                    continue
                if iterm.getNet() is not None and iterm.getNet().getName() == net_name:
                    for layer, rect in iterm.getGeometries():
                        wires.add(layer.getName(), um(rect) + ("pin",))
                        if inst.getMaster().isBlock() and layer.getName() == "Metal4":
                            macro_pins.append((inst.getName(), um(rect)))
        layouts[net_name] = (wires, vias, cuts, rails, macro_pins)
    cut_between = {}
    layers = [layer for layer in tech.getDB().getTech().getLayers()]
    for index, layer in enumerate(layers):
        if layer.getType() == "CUT" and 0 < index < len(layers) - 1:
            cut_between[layers[index - 1].getName(), layers[index + 1].getName()] = layer.getName()
    least_width = {layer.getName(): layer.getWidth() / unit for layer in layers if layer.getType() == "ROUTING"}
    return layouts, cut_between, least_width, (tech, design), block


def cell_pin_metal(block, powers_path):
    powers = {}
    try:
        with open(powers_path) as stream:
            rows = csv.reader(stream, delimiter="\t")
            header = next(rows, None)
            if not header or header[0] != "instance" or header[-1] != "total_w":
                cannot_run(f"unexpected columns in {powers_path}: {header}")
            for row in rows:
                powers[row[0]] = float(row[-1])
    except (OSError, ValueError) as error:
        cannot_run(f"{powers_path}: {error}")
    unit = float(block.getDbUnitsPerMicron())
    found = 0
    pins = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        watts = powers.get(inst.getName().replace("\\", ""))
        if watts is None:
            continue
        found += 1
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            shapes = [rect for layer, rect in iterm.getGeometries() if layer.getName() == "Metal1"]
            if not shapes:
                continue
            span = max(rect.dx() for rect in shapes)
            fingers = [rect.dx() / unit for rect in shapes if rect.dx() < span]
            bar = min(rect.dy() for rect in shapes if rect.dx() == span) / unit
            width = sum(fingers) if fingers else 2 * bar
            box = inst.getBBox()
            pins.append((iterm.getNet().getName(), inst.getName(), watts / SUPPLY_VOLTS, width,
                         (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit))
    if found < 0.95 * len(powers):
        cannot_run(f"only {found} of {len(powers)} instances of {powers_path} in the layout")
    return pins


# ----------------------------------------------------------------------------
# Inputs of the balanced judgement
# ----------------------------------------------------------------------------

BALANCE_AMPS = 1e-6    # A, and a share of the segment's own current,
BALANCE_SHARE = 0.01   # for the file's four significant digits
VOLT_STEP = 1e-6       # V, resolution of the voltage file
FEED_HALF = 4.0        # um, half the side of a feed point's square
ROW_PITCH = 3.78       # um


def read_segments(path):
    segments = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            cannot_run(f"unexpected columns in {path}: {header}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                amps = abs(float(current))
                segments.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), amps))
            except ValueError:
                cannot_run(f"unparsed line {number} of {path}: {row}")
            if not math.isfinite(amps):
                cannot_run(f"current {current} on line {number} of {path}")
    return segments


def read_powers(path):
    powers = {}
    try:
        with open(path) as stream:
            rows = csv.reader(stream, delimiter="\t")
            header = next(rows, None)
            if not header or header[0] != "instance" or header[-1] != "total_w":
                cannot_run(f"unexpected columns in {path}: {header}")
            for row in rows:
                powers[row[0]] = float(row[-1])
    except (OSError, ValueError) as error:
        cannot_run(f"{path}: {error}")
    return powers


def feed_boxes(text):
    points = {}
    for entry in text.split():
        net, _, places = entry.partition("=")
        try:
            points[net] = [tuple(float(value) for value in place.split(",")) for place in places.split(";")]
        except ValueError:
            cannot_run(f"unparsed feed points {entry}")
    missing = [net for net in NETS if not points.get(net)]
    if missing:
        cannot_run(f"no feed points for {', '.join(missing)}")
    return points


def in_feed(points, layer, x, y):
    return layer == "TopMetal1" and any(abs(x - fx) <= FEED_HALF + 0.01 and abs(y - fy) <= FEED_HALF + 0.01
                                        for fx, fy in points)


# ----------------------------------------------------------------------------
# Metal1 rails from node voltages
# ----------------------------------------------------------------------------

def rail_bounds(net, rails, cuts, block, voltage_path, powers, limit):
    """Each stretch of rail between two via stacks is a line with cells
    drawing current along it. Its current anywhere is at most the current
    between two of its terminals, from their voltage difference and the
    rail's resistance between them, plus all that its cells draw. Without
    two such terminals it is at most the Via1 current of the weaker stack
    at its ends plus all that its cells draw."""
    sheet = block.getTech().findLayer("Metal1").getResistance()
    if not sheet > 0:
        cannot_run("no sheet resistance for Metal1 in the technology LEF")
    unit = float(block.getDbUnitsPerMicron())

    # continuous rails by row boundary
    pieces = defaultdict(list)
    for x0, y0, x1, y1 in rails:
        if y1 - y0 < 1.0 and x1 - x0 > y1 - y0:
            pieces[round((y0 + y1) / 2, 3)].append([x0, x1, y1 - y0])
    lines = {}
    for y, spans in pieces.items():
        spans.sort()
        merged = []
        for x0, x1, width in spans:
            if merged and x0 <= merged[-1][1] + 1e-3:
                merged[-1][1] = max(merged[-1][1], x1)
                merged[-1][2] = min(merged[-1][2], width)
            else:
                merged.append([x0, x1, width])
        lines[y] = merged
    if not lines:
        cannot_run(f"no Metal1 rails of {net} in the layout")

    # via stacks on each rail, with their Via1 current in mA
    stacks = defaultdict(list)
    for record in cuts:
        if record["cut"] == "Via1":
            for x0, y0, x1, y1 in record["boxes"].get("Metal1", ()):
                stacks[round((y0 + y1) / 2, 3)].append((x0, x1, record["current"]))

    terminals = defaultdict(list)
    try:
        with open(voltage_path) as stream:
            rows = csv.DictReader(stream)
            for row in rows:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                rail = round(round(y / ROW_PITCH) * ROW_PITCH, 3)
                if abs(y - rail) > 0.6 or rail not in lines:
                    continue
                terminals[rail].append((x, volts, row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        cannot_run(f"{voltage_path}: {error}")
    if not terminals:
        cannot_run(f"no terminals on the rails of {net} in {voltage_path}")

    bounds = []
    unbounded = []
    for y, merged in lines.items():
        placed = sorted(terminals.get(y, ()))
        for start, stop, width in merged:
            # Overlapping stacks act as one, with their currents added.
            groups = []
            for x0, x1, milliamps in sorted(stacks.get(y, ())):
                if x1 <= start or x0 >= stop:
                    continue
                if groups and x0 <= groups[-1][1] + 1e-3:
                    groups[-1][1] = max(groups[-1][1], x1)
                    groups[-1][2] += milliamps
                else:
                    groups.append([x0, x1, milliamps])
            edges = [start] + [edge for x0, x1, _ in groups for edge in (x0, x1)] + [stop]
            for index, (west, east) in enumerate(zip(edges[0::2], edges[1::2])):
                if east <= west:
                    continue
                ends = [group for group in (groups[index - 1] if index > 0 else None,
                                            groups[index] if index < len(groups) else None) if group]
                cells = []
                for x, volts, name in placed:
                    if not west < x < east:
                        continue
                    inst = block.findInst(name) or block.findInst(name.replace("\\", ""))
                    if inst is None:
                        cannot_run(f"no instance {name} of {voltage_path} in the layout")
                    box = inst.getBBox()
                    cells.append((x, box.xMin() / unit, box.xMax() / unit, volts,
                                  powers.get(name.replace("\\", ""), 0.0) / SUPPLY_VOLTS))
                drawn = sum(cell[4] for cell in cells)
                if not ends:
                    unbounded.append((east - west, west, east, y))
                    continue
                if len(ends) == 1 and cells:
                    # fed from one end only, so it carries what its cells draw
                    density = drawn * 1e3 / width
                    fed = west if index > 0 else east
                    bounds.append((density / limit,
                                   f"{net} {density:.4f} mA/um in {width:.3f} um, fed from one end with"
                                   f" {drawn * 1e3:.4f} mA drawn between {west:.2f} and {east:.2f},"
                                   f" at ({fed:.2f}, {y:.2f})", (west, east, y, 0.0), "one end"))
                    continue

                # The solver ties a terminal anywhere along its cell's pin,
                # so the shortest distance between the two cells is taken.
                length = -1.0
                if len(ends) == 2 and cells:
                    first = min(cells, key=lambda cell: cell[2])
                    last = max(cells, key=lambda cell: cell[1])
                    length = last[1] - first[2]
                if length < 2.0 * width:
                    # The rail meets the grid only through Via1, so current
                    # enters a stretch through its end stacks. None is taken
                    # to pass along the rail beneath a stack, whose cuts
                    # short it there.
                    weaker = min(ends, key=lambda group: group[2])
                    density = (weaker[2] + drawn * 1e3) / width
                    at = weaker[1] if weaker[1] <= west + 1e-3 else weaker[0]
                    bounds.append((density / limit,
                                   f"{net} {density:.4f} mA/um in {width:.3f} um, {weaker[2]:.4f} mA in Via1 of the"
                                   f" {'weaker' if len(ends) == 2 else 'only'} end stack and {drawn * 1e3:.4f} mA"
                                   f" drawn between {west:.2f} and {east:.2f}, at ({at:.2f}, {y:.2f})",
                                   (west, east, y, weaker[2] / width / limit), "stacks"))
                    continue

                # A line between two known voltages: the current at its west
                # end is the through current plus each draw's share by
                # position, and at its east end the same less all drawn.
                through = (first[3] - last[3]) / (sheet * length / width)
                span = last[0] - first[0]
                share = sum(cell[4] * min(max((last[0] - cell[0]) / span, 0.0), 1.0) for cell in cells) \
                    if span > 0 else drawn
                at_west = abs(through + share) >= abs(through + share - drawn)
                amps = max(abs(through + share), abs(through + share - drawn)) \
                    + VOLT_STEP / (sheet * length / width)
                density = amps * 1e3 / width
                bounds.append((density / limit,
                               f"{net} {density:.4f} mA/um in {width:.3f} um, {abs(through) * 1e3:.4f} mA through"
                               f" and {drawn * 1e3:.4f} mA drawn between {west:.2f} and {east:.2f},"
                               f" at ({west if at_west else east:.2f}, {y:.2f})",
                               (west, east, y, abs(through) * 1e3 / width / limit), "voltages"))
    return bounds, unbounded


# ----------------------------------------------------------------------------
# Macro supply pins from their vias
# ----------------------------------------------------------------------------

def macro_pin_bounds(net, macro_pins, cuts, powers, limit):
    """A macro's supply pin takes current only through the vias on it and
    from the macro itself, so the current anywhere along it is at most what
    the vias on one side carry plus all that the macro draws."""
    landing = [(record, box) for record in cuts if record["cut"] == "Via4"
               for box in record["boxes"].get("Metal4", ())]
    bounds = []
    for name, (x0, y0, x1, y1) in macro_pins:
        vertical = y1 - y0 >= x1 - x0
        width = x1 - x0 if vertical else y1 - y0
        along = []
        for record, (bx0, by0, bx1, by1) in landing:
            if bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0:
                along.append(((by0 + by1) / 2 if vertical else (bx0 + bx1) / 2, record["current"]))
        along.sort()
        total = sum(milliamps for _, milliamps in along)
        drawn = powers.get(name.replace("\\", ""), 0.0) / SUPPLY_VOLTS * 1e3
        below = 0.0
        worst = 0.0
        place = (y0 + y1) / 2 if vertical else (x0 + x1) / 2
        for (here, milliamps), (there, _) in zip(along, along[1:]):
            below += milliamps
            if min(below, total - below) > worst:
                worst = min(below, total - below)
                place = (here + there) / 2
        density = (worst + drawn) / width
        x, y = ((x0 + x1) / 2, place) if vertical else (place, (y0 + y1) / 2)
        bounds.append((density / limit,
                       f"{net} {density:.4f} mA/um in {width:.3f} um of {name}'s pin, {worst:.4f} mA through"
                       f" its {len(along)} vias and {drawn:.4f} mA drawn, at ({x:.2f}, {y:.2f})"))
    return bounds


# ----------------------------------------------------------------------------
# Segments against their shapes
# ----------------------------------------------------------------------------

def main():
    def_path = setting("EM_DEF")
    folder = setting("EM_CURRENTS")
    lef = setting("EM_LEF")
    lefs = setting("EM_LEFS").split()
    out = setting("EM_OUT")
    os.makedirs(out, exist_ok=True)

    try:
        bar = float(BAR_TEXT)
    except ValueError:
        cannot_run(f"EM_BAR is {BAR_TEXT}, not a number")
    if not 0.0 < bar <= 1.0:
        cannot_run(f"EM_BAR is {bar:g}, outside 0 to 1")
    limits = lef_limits(lef)
    differ = [f"{layer} {limits[layer]:g} against {PLAN[layer]:g}" for layer in PLAN
              if abs(limits[layer] - PLAN[layer]) > 1e-9]
    layouts, cut_between, least_width, session, block = read_layout(lefs, def_path)
    cell_pins = cell_pin_metal(block, os.environ["EM_POWERS"]) if os.environ.get("EM_POWERS") else []

    worst = {}
    unmapped = defaultdict(lambda: [0, 0.0, []])
    counted = defaultdict(int)
    exceeding = defaultdict(int)
    report = open(os.path.join(out, "supply_em.txt"), "w")

    def miss(entry, milliamps, row):
        entry[0] += 1
        entry[1] = max(entry[1], milliamps)
        if milliamps > 0 and len(entry[2]) < 5:
            entry[2].append(",".join(row))

    def judge(key, ratio, text):
        counted[key] += 1
        exceeding[key] += ratio >= 1.0
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, text)

    # A cell's current enters its pin from the rail and is shared by the
    # pin's fingers in proportion to their width; a pin without fingers
    # takes it in its bar, to both sides.
    for net, instance, amps, width, x, y in cell_pins:
        density = amps * 1e3 / width
        judge("Metal1 cell pins", density / limits["Metal1"],
              f"{net} {density:.4f} mA/um in {width:.3f} um of {instance}'s pin at ({x:.2f}, {y:.2f})")

    voltages = os.environ.get("EM_RAILS") == "voltages"
    if voltages:
        powers = read_powers(setting("EM_POWERS"))
        sources = feed_boxes(setting("EM_SOURCES"))
    out_of_balance = defaultdict(lambda: [0, 0.0, ""])
    short_stretches = {}
    readings = defaultdict(list)
    rail_map = ["net,west,east,y,ratio,through"]

    for net in NETS:
        path = os.path.join(folder, f"{net}.current.csv")
        if not os.path.isfile(path):
            cannot_run(f"no {path}")
        wires, vias, cuts, rails, macro_pins = layouts[net]
        segments = read_segments(path)

        # Nodes where the solver ties in a cell's or macro's terminal have
        # branches that the current file leaves out, so a segment is tested
        # for balance only at its other nodes.
        skipped = set()
        if voltages:
            def tied(layer, x, y):
                return layer == "Metal1" or (layer == "Metal4" and any(
                    box[4] == "pin" for box in wires.covering(layer, x, y)))

            flow = defaultdict(float)
            for layer0, x0, y0, layer1, x1, y1, amps in segments:
                flow[layer0, round(x0, 4), round(y0, 4)] += amps
                flow[layer1, round(x1, 4), round(y1, 4)] += amps
            for index, (layer0, x0, y0, layer1, x1, y1, amps) in enumerate(segments):
                free = [(layer, x, y) for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))
                        if not tied(layer, x, y)]
                if layer0 == layer1 and not free:
                    # rails and cell pins (Metal1) and macro pins (Metal4) are bounded below
                    skipped.add(index)
                    continue
                ends = [(layer, x, y) for layer, x, y in free if not in_feed(sources[net], layer, x, y)]
                excess = max((amps - (flow[layer, round(x, 4), round(y, 4)] - amps) for layer, x, y in ends),
                             default=0.0)
                if excess > BALANCE_AMPS + BALANCE_SHARE * amps:
                    key = layer0 if layer0 == layer1 else cut_between.get((layer0, layer1)) \
                        or cut_between.get((layer1, layer0), f"{layer0}-{layer1}")
                    entry = out_of_balance[net, key]
                    entry[0] += 1
                    if excess > entry[1]:
                        entry[1] = excess
                        entry[2] = f"{amps * 1e3:.4f} mA from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"

        for count, (layer0, x0, y0, layer1, x1, y1, amps) in enumerate(segments, 1):
            if count - 1 in skipped:
                continue
            row = [layer0, str(x0), str(y0), layer1, str(x1), str(y1), f"{amps:.4g}"]
            milliamps = amps * 1e3
            if layer0 == layer1:
                # width across the segment, over every shape that holds it
                horizontal = abs(y1 - y0) <= abs(x1 - x0)
                xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
                ends = set(wires.covering(layer0, x0, y0)) & set(wires.covering(layer0, x1, y1))
                holding = [box for box in wires.covering(layer0, xm, ym) if box in ends]
                common = bool(holding)
                if holding:
                    if horizontal:
                        width = max(box[3] for box in holding) - min(box[1] for box in holding)
                    else:
                        width = max(box[2] for box in holding) - min(box[0] for box in holding)
                else:
                    # The ends lie on different shapes (a cell pin's bar and
                    # stub), so the narrowest of them is taken.
                    touching = set(wires.covering(layer0, xm, ym)) | set(wires.covering(layer0, x0, y0)) \
                        | set(wires.covering(layer0, x1, y1))
                    if touching:
                        width = min((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in touching)
                        holding = list(touching)
                    else:
                        # A node on no shape is judged at the layer's least width.
                        miss(unmapped[net, layer0], milliamps, row)
                        width = least_width[layer0]
                density = milliamps / width
                # Current from a rail into a cell's or macro's own pin
                # metal is kept apart from the grid's wires.
                on_pins = holding and (not common or all(box[4] == "pin" for box in holding))
                judge(layer0 + (" cell pins" if on_pins else ""), density / limits[layer0],
                      f"{net} {density:.4f} mA/um in {width:.3f} um at ({xm:.2f}, {ym:.2f})")
                continue

            # a via takes the current of every segment that crosses it
            cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
            if cut is None:
                cannot_run(f"no cut layer between {layer0} and {layer1} on line {count + 1} of {path}")
            # The solver's nodes can sit a little off the via's own
            # metal, so the nearest via of that cut layer takes it.
            found = {box[4] for box in vias.near(cut, x0, y0) | vias.near(cut, x1, y1)}
            distance, nearest = min(((min(box_distance(cuts[index]["boxes"].get(layer0, ()), x0, y0),
                                          box_distance(cuts[index]["boxes"].get(layer1, ()), x1, y1)), index)
                                     for index in found), default=(math.inf, None))
            if distance <= NODE_REACH:
                cuts[nearest]["current"] += milliamps
            else:
                # a via of the solver's own, judged as one cut
                miss(unmapped[net, cut], milliamps, row)
                judge(cut, milliamps / limits[cut],
                      f"{net} {milliamps:.4f} mA through no via of the layout, taken as one cut, at ({x0:.2f}, {y0:.2f})")
        if not segments:
            cannot_run(f"{path} has no segments")
        print(f"{net}: {len(segments)} segments", file=report)

        if voltages:
            rail_judged, unbounded = rail_bounds(net, rails, cuts, block, os.path.join(folder, f"{net}.voltage.csv"),
                                                 powers, limits["Metal1"])
            for ratio, text, (west, east, y, through), reading in rail_judged:
                judge("Metal1 rails", ratio, text)
                readings[reading].append((ratio, net, east - west, text))
                rail_map.append(f"{net},{west:.3f},{east:.3f},{y:.3f},{ratio:.4f},{through:.4f}")
            short_stretches[net] = unbounded
            for ratio, text in macro_pin_bounds(net, macro_pins, cuts, powers, limits["Metal4"]):
                judge("Metal4 macro pins", ratio, text)

        for record in cuts:
            if record["current"] > 0:
                per_cut = record["current"] / record["cuts"]
                x, y = record["where"]
                judge(record["cut"], per_cut / limits[record["cut"]],
                      f"{net} {per_cut:.4f} mA a cut over {record['cuts']} cuts of {record['via']} at ({x:.2f}, {y:.2f})")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    print(f"limits (35% of the LEF's DC density): " +
          ", ".join(f"{layer} {limits[layer]:g}" for layer in PLAN), file=report)
    keys = [key for layer in PLAN for key in (layer, layer + " cell pins", layer + " rails", layer + " macro pins")
            if key in worst or (key == layer and not (voltages and layer == "Metal1"))]
    for key in keys:
        if key in worst:
            ratio, text = worst[key]
            print(f"{key:20s} worst {ratio:6.3f} of its limit, {text}, {exceeding[key]} of {counted[key]} over",
                  file=report)
        else:
            print(f"{key:20s} no current", file=report)
    for (net, layer), (number, largest, examples) in sorted(unmapped.items()):
        print(f"on no shape {net} {layer}: {number} segments, up to {largest:.4g} mA, judged at the least width"
              f" or as one cut, such as", file=report)
        for example in examples:
            print(f"    {example}", file=report)
    for (net, key), (number, excess, text) in sorted(out_of_balance.items()):
        print(f"out of balance {net} {key}: {number} segments, the largest by {excess * 1e3:.4f} mA at {text}",
              file=report)
    for net, unbounded in sorted(short_stretches.items()):
        if not unbounded:
            continue
        print(f"rail stretches without a bound {net}: {len(unbounded)}, "
              + ", ".join(f"{length:.2f} um at ({west:.2f}, {y:.2f})" for length, west, _, y in sorted(unbounded)[-5:]),
              file=report)
    report.close()
    print(open(os.path.join(out, "supply_em.txt")).read(), end="")

    # rail stretches by the reading that bounds them
    if voltages:
        for reading, title in (("voltages", "by terminal voltages"), ("one end", "fed from one end"),
                               ("stacks", "by via stack currents")):
            stretches = readings.get(reading, [])
            if not stretches:
                print(f"rails {title:22s} none")
                continue
            ratio, _, _, text = max(stretches)
            nets = ", ".join(f"{net} {sum(1 for entry in stretches if entry[1] == net)}" for net in NETS)
            print(f"rails {title:22s} {len(stretches):6d} stretches ({nets}), worst {ratio:.3f} of the limit, {text}")
            if reading == "stacks":
                for net in NETS:
                    lengths = [entry[2] for entry in stretches if entry[1] == net]
                    if lengths:
                        print(f"rails {title:22s} {net} {len(lengths)} stretches, {sum(lengths):.2f} um in all,"
                              f" the longest {max(lengths):.2f} um")
        with open(os.path.join(out, "rails.csv"), "w") as stream:
            stream.write("\n".join(rail_map) + "\n")

    agreement = ("the LEF's limits times 0.35 differ from the plan's: " + "; ".join(differ)) if differ \
        else "the LEF's limits times 0.35 equal the plan's"
    print(f"note: {agreement}")
    lost = [f"{net} {layer} {number}" for (net, layer), (number, largest, _) in unmapped.items() if largest > 0]
    if lost:
        print("note: segments on no shape of the layout, judged at the layer's least width or as one cut: " + ", ".join(lost))
    if not worst:
        cannot_run("no segment judged")
    over = [f"{key} {worst[key][0]:.2f}x ({worst[key][1]}, {exceeding[key]} over)"
            for key in keys if key in worst and worst[key][0] >= 1.0]
    top = max(worst, key=lambda layer: worst[layer][0])
    problems = ["over 35% of the LEF limit on " + "; ".join(over)] if over else []
    above = [f"{key} {worst[key][0]:.3f} ({worst[key][1]})" for key in keys
             if key in worst and bar < worst[key][0] < 1.0]
    if above:
        problems.append(f"above {bar:g} of the limit, the grid's aim, on " + "; ".join(above))
    unbalanced = [f"{net} {key} {number}" for (net, key), (number, _, _) in sorted(out_of_balance.items())]
    if unbalanced:
        problems.append("currents out of balance, so not judged, on " + ", ".join(unbalanced))
    unbounded = [f"{net} {len(stretches)}" for net, stretches in sorted(short_stretches.items()) if stretches]
    if unbounded:
        problems.append("rail stretches without a via stack at either end, so not bounded: " + ", ".join(unbounded))
    # A stack bound needs every Via1 segment of its net on a via of the layout.
    lost_vias = [f"{net} {unmapped[net, 'Via1'][0]}" for net in NETS
                 if (net, "Via1") in unmapped and any(entry[1] == net for entry in readings.get("stacks", []))]
    if lost_vias:
        problems.append("Via1 segments on no via, so the stack bounds are incomplete, on " + ", ".join(lost_vias))
    if problems:
        print(f"FAIL {name}: " + "; ".join(problems) + f"; {agreement}")
        sys.stdout.flush()
        os._exit(1)
    print(f"PASS {name}: worst {worst[top][0]:.3f} of the limit on {top} ({worst[top][1]}); {agreement}")
    sys.stdout.flush()
    os._exit(0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    cannot_run(f"crashed: {error!r}")
