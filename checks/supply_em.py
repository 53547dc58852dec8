# ----------------------------------------------------------------------------
# supply_em.py
# Supply electromigration against the derated LEF limits
# ----------------------------------------------------------------------------

# Run as: openroad -python -exit checks/supply_em.py, with EM_DEF, EM_CURRENTS
# (folder of NET.current.csv), EM_LEF (technology LEF with the limits),
# EM_LEFS (LEFs the layout was made with, technology first) and EM_OUT set.
# EM_NAME names the check (default supply_em). With EM_POWERS (instance
# powers, tab separated), each cell's own Metal1 pin metal is judged from
# its current as well. Exit 0 pass, 1 over the limit, 2 the check could not
# run.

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
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    wires.add(box.getTechLayer().getName(), um(box) + ("grid",))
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
        layouts[net_name] = (wires, vias, cuts)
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
# Segments against their shapes
# ----------------------------------------------------------------------------

def main():
    def_path = setting("EM_DEF")
    folder = setting("EM_CURRENTS")
    lef = setting("EM_LEF")
    lefs = setting("EM_LEFS").split()
    out = setting("EM_OUT")
    os.makedirs(out, exist_ok=True)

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

    for net in NETS:
        path = os.path.join(folder, f"{net}.current.csv")
        if not os.path.isfile(path):
            cannot_run(f"no {path}")
        wires, vias, cuts = layouts[net]
        with open(path) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or len(header) != 7 or "Current" not in header[6]:
                cannot_run(f"unexpected columns in {path}: {header}")
            count = 0
            for row in rows:
                count += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                    milliamps = abs(float(current)) * 1e3
                except ValueError:
                    cannot_run(f"unparsed line {count + 1} of {path}: {row}")
                if not math.isfinite(milliamps):
                    cannot_run(f"current {current} on line {count + 1} of {path}")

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
            if count == 0:
                cannot_run(f"{path} has no segments")
            print(f"{net}: {count} segments", file=report)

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
    keys = [key for layer in PLAN for key in (layer, layer + " cell pins") if key in worst or key == layer]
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
    report.close()
    print(open(os.path.join(out, "supply_em.txt")).read(), end="")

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
    if over:
        print(f"FAIL {name}: over 35% of the LEF limit on " + "; ".join(over) + f"; {agreement}")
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
