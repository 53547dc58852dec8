#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py
# LEF abstract held to the routed layout
# ----------------------------------------------------------------------------

# Usage: scripts/check_abstract.py ABSTRACT_LEF TECH_LEF ROUTED_DEF GDS LIMITS_TOML
# Exit 0 pass, 1 a finding, 2 the check could not run.

import re
import sys
import tomllib

import klayout.db as db

name = "check_abstract"
blocked_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
supply_layer = "TopMetal1"
chip_layers = ["TopVia2", "TopMetal2"]
supply_nets = ("VDD", "VSS")
opening_reach = 1000


def cannot_run(reason):
    print(f"FAIL {name}: cannot run: {reason}")
    sys.exit(2)


def nm(value):
    return int(round(float(value) * 1000))


def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r"[^\s;()]+|;|\(|\)", text)


def text_of(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        cannot_run(str(error))


def layout_head(path):
    """The units, the die area and the pins of a DEF, which come ahead of its nets."""
    lines = []
    try:
        with open(path) as source:
            in_pins = False
            for line in source:
                if line.startswith(("UNITS", "DIEAREA", "PINS")):
                    in_pins = line.startswith("PINS")
                    lines.append(line)
                elif in_pins:
                    lines.append(line)
                    if line.startswith("END PINS"):
                        break
    except OSError as error:
        cannot_run(str(error))
    return "".join(lines)


def statement(tokens, index):
    """Tokens up to the next semicolon, and the index after it."""
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def shape_of(words):
    """Region of a RECT or POLYGON statement, in nanometres."""
    values = words[3:] if words[1] == "MASK" else words[1:]
    numbers = [nm(word) for word in values]
    if words[0] == "RECT":
        return db.Region(db.Box(*numbers[:4]))
    points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
    return db.Region(db.Polygon(points))


def read_abstract(path):
    tokens = tokens_of(text_of(path))
    macro = {"name": None, "foreign": None, "size": None, "pins": {}, "obstructions": {}}
    index = 0
    state = "top"
    pin = layer = None
    while index < len(tokens):
        word = tokens[index]
        if state == "top":
            if word == "MACRO":
                macro["name"] = tokens[index + 1]
                state = "macro"
                index += 2
                continue
            if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            if word == "UNITS":
                units, index = statement(tokens, index + 1)
                index = tokens.index("END", index) + 2
                if units[:2] == ["DATABASE", "MICRONS"] and units[2] != "1000":
                    cannot_run(f"{path}: database units {units[2]}, not 1000")
                continue
            _, index = statement(tokens, index)
        elif state == "macro":
            if word == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
                macro["pins"][tokens[index + 1]] = pin
                state = "pin"
                index += 2
            elif word == "OBS":
                state = "obstruction"
                index += 1
            elif word == "END":
                state = "top"
                index += 2
            else:
                words, index = statement(tokens, index)
                if word == "SIZE":
                    macro["size"] = (nm(words[1]), nm(words[3]))
                if word == "FOREIGN":
                    macro["foreign"] = words[1]
        elif state == "pin":
            if word == "PORT":
                state = "port"
                index += 1
            elif word == "END":
                state = "macro"
                index += 2
            else:
                words, index = statement(tokens, index)
                if word in ("DIRECTION", "USE"):
                    pin[word.lower()] = words[1]
        elif state in ("port", "obstruction"):
            if word == "END":
                state = "pin" if state == "port" else "macro"
                index += 1
                continue
            words, index = statement(tokens, index)
            if word == "LAYER":
                layer = words[1]
            elif word in ("RECT", "POLYGON"):
                target = pin["shapes"] if state == "port" else macro["obstructions"]
                target.setdefault(layer, db.Region()).insert(shape_of(words))
    if macro["name"] is None or macro["size"] is None:
        cannot_run(f"{path}: no macro with a SIZE")
    return macro


def layer_spacing(path, wanted):
    tokens = tokens_of(text_of(path))
    for index, word in enumerate(tokens):
        if word == "LAYER" and tokens[index + 1] == wanted and tokens[index + 2] != ";":
            end = tokens.index("END", index)
            for position in range(index, end):
                if tokens[position] == "SPACING" and re.fullmatch(r"[\d.]+", tokens[position + 1]):
                    return nm(tokens[position + 1])
    cannot_run(f"{path}: no SPACING for {wanted}")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# DEF orientations as transformations of a pin's shapes about its origin
orientations = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}


def read_layout(path):
    tokens = tokens_of(layout_head(path))
    try:
        units = int(tokens[tokens.index("DISTANCE", tokens.index("UNITS")) + 2])
        area = tokens.index("DIEAREA")
    except ValueError:
        cannot_run(f"{path}: no UNITS or DIEAREA")

    def scaled(word):
        return int(round(int(word) * 1000 / units))

    words, _ = statement(tokens, area + 1)
    numbers = [scaled(word) for word in words if word not in "()"]
    points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
    outline = db.Region(db.Box(points[0], points[1]) if len(points) == 2 else db.Polygon(points))

    pins = {}
    try:
        index = tokens.index("PINS") + 3
    except ValueError:
        cannot_run(f"{path}: no PINS section")
    while tokens[index] == "-":
        words, index = statement(tokens, index)
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        pins[words[1]] = pin
        ports = []
        position = 2
        while position < len(words):
            word = words[position]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[position + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "origin": None})
            if word == "LAYER":
                first = words.index("(", position)
                corner = [scaled(value) for value in words[first:first + 8] if value not in "()"]
                ports[-1]["shapes"].append((words[position + 1], db.Box(*corner)))
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = scaled(words[position + 2]), scaled(words[position + 3])
                ports[-1]["origin"] = db.Trans(db.Vector(x, y)) * orientations[words[position + 5]]
            position += 1
        for port in ports:
            if port["origin"] is None:
                cannot_run(f"{path}: pin {words[1]} has a port without a placement")
            for layer, box in port["shapes"]:
                pin["shapes"].setdefault(layer, db.Region()).insert(box.transformed(port["origin"]))
    if not pins:
        cannot_run(f"{path}: PINS section without pins")
    return outline, pins


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path, notch):
    """Top cell name, its extent, cells placed without a layout, and layers with shapes in the notch."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"{path}: {error}")
    if len(layout.top_cells()) != 1 or layout.dbu != 0.001:
        cannot_run(f"{path}: not one top cell at 1 nm")
    top = layout.top_cell()
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
    crowded = []
    for box in (polygon.bbox() for polygon in notch.each()):
        for layer in layout.layer_indexes():
            near = db.Region(top.begin_shapes_rec_overlapping(layer, box))
            if not (near & notch).is_empty():
                crowded.append(str(layout.get_info(layer)))
    return top.name, top.bbox(), empty, sorted(set(crowded))


def main(abstract_path, tech_path, layout_path, gds_path, limits_path):
    macro = read_abstract(abstract_path)
    spacing = layer_spacing(tech_path, supply_layer)
    outline, layout_pins = read_layout(layout_path)
    try:
        sources = tomllib.load(open(limits_path, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        cannot_run(f"{limits_path}: no [power] sources ({error})")
    if sorted(sources) != sorted(supply_nets) or any(len(points) != 5 for points in sources.values()):
        cannot_run(f"{limits_path}: [power] sources are not five points for each of VDD and VSS")

    findings = []
    box = outline.bbox()
    if box.left != 0 or box.bottom != 0:
        findings.append(f"layout outline starts at ({box.left / 1000}, {box.bottom / 1000}), not at the origin")
    notch = db.Region(box) - outline

    # GDS as the abstract names it, with the cell and macro layouts merged
    top_name, extent, empty, crowded = read_gds(gds_path, notch)
    if macro["foreign"] != top_name or macro["name"] != top_name:
        findings.append(f"abstract names {macro['name']} and FOREIGN {macro['foreign']}, GDS top cell {top_name}")
    if extent != box:
        findings.append(f"GDS extent {extent}, layout die {box}")
    if empty:
        findings.append("GDS cells without a layout: " + " ".join(empty[:5]))
    if crowded:
        findings.append("GDS shapes in the notch on " + " ".join(crowded[:5]))

    # ports, directions and shapes
    abstract_pins = macro["pins"]
    for pin in sorted(set(layout_pins) - set(abstract_pins)):
        findings.append(f"port {pin} missing from the abstract")
    for pin in sorted(set(abstract_pins) - set(layout_pins)):
        findings.append(f"pin {pin} is no port of the layout")
    for pin in sorted(set(abstract_pins) & set(layout_pins)):
        lef, layout = abstract_pins[pin], layout_pins[pin]
        for key in ("direction", "use"):
            if lef[key] != layout[key]:
                findings.append(f"pin {pin} {key} {lef[key]}, layout {layout[key]}")
        if not lef["shapes"]:
            findings.append(f"pin {pin} has no shape")
        for layer, region in sorted(lef["shapes"].items()):
            outside = region - layout["shapes"].get(layer, db.Region())
            if not outside.is_empty():
                where = outside.bbox()
                findings.append(f"pin {pin} on {layer} at ({where.left / 1000:.2f}, {where.bottom / 1000:.2f})"
                                f" outside its layout shape")

    # outline and notch
    size = macro["size"]
    if size != (box.width(), box.height()):
        findings.append(f"SIZE {size[0] / 1000:g} x {size[1] / 1000:g} um, layout {box.width() / 1000:g} x"
                        f" {box.height() / 1000:g} um")
    overlap = macro["obstructions"].get("OVERLAP", db.Region())
    if overlap.is_empty():
        findings.append("no OVERLAP outline")
    elif not (overlap ^ outline).is_empty():
        findings.append(f"OVERLAP outline differs from the layout's die area by {(overlap ^ outline).area() / 1e6:.1f} um2")

    # Obstructions cover the L on Metal1 to Metal5 but for an opening round
    # each signal pin, which must reach the edge, so that a router can enter.
    beyond = db.Region(box.enlarged(1000, 1000)) - outline
    for layer in blocked_layers:
        blocked = macro["obstructions"].get(layer, db.Region())
        pins = {pin: lef["shapes"][layer] for pin, lef in abstract_pins.items() if layer in lef["shapes"]}
        pin_shapes = db.Region()
        for region in pins.values():
            pin_shapes += region
        openings = (outline - blocked).merged()
        stray = openings - pin_shapes.sized(opening_reach)
        if not stray.is_empty():
            where = stray.bbox()
            findings.append(f"{layer} open over {stray.area() / 1e6:.1f} um2 of the L away from its pins,"
                            f" near ({where.left / 1000:.2f}, {where.bottom / 1000:.2f})")
        reachable = openings.interacting(beyond)
        for pin, region in sorted(pins.items()):
            if not (region & blocked).is_empty():
                findings.append(f"pin {pin} on {layer} under the obstruction")
            elif not (region - reachable).is_empty():
                findings.append(f"pin {pin} on {layer} shut in, its opening reaches no edge")
        if not (blocked & notch).is_empty():
            findings.append(f"{layer} obstructed over {(blocked & notch).area() / 1e6:.1f} um2 of the notch")
        if not (blocked - db.Region(box)).is_empty():
            findings.append(f"{layer} obstructed outside the outline")
    for layer in chip_layers:
        if layer in macro["obstructions"]:
            findings.append(f"{layer} obstructed")
        for pin in sorted(pin for pin, lef in abstract_pins.items() if layer in lef["shapes"]):
            findings.append(f"pin {pin} on {layer}")

    # supply pins on the feed points, and TopMetal1 blocked around them
    supply = db.Region()
    for net in supply_nets:
        shapes = abstract_pins.get(net, {"shapes": {}})["shapes"]
        supply += shapes.get(supply_layer, db.Region())
        for layer, x, y in sources[net]:
            point = db.Point(nm(x), nm(y))
            if not any(shape.inside(point) for shape in shapes.get(layer, db.Region()).each()):
                findings.append(f"no {net} pin on {layer} at the feed point ({x:g}, {y:g})")
    for pin in sorted(pin for pin, lef in abstract_pins.items() if pin not in supply_nets and supply_layer in lef["shapes"]):
        findings.append(f"signal pin {pin} on {supply_layer}")
    top = macro["obstructions"].get(supply_layer, db.Region())
    if not (top & supply).is_empty():
        findings.append(f"{supply_layer} obstruction over the supply pins")
    if not (top - outline).is_empty():
        findings.append(f"{supply_layer} obstructed outside the L")
    open_top = outline - top - supply.sized(spacing)
    if not open_top.is_empty():
        where = open_top.bbox()
        findings.append(f"{supply_layer} open over {open_top.area() / 1e6:.1f} um2 of the L away from the supply pins,"
                        f" near ({where.left / 1000:.2f}, {where.bottom / 1000:.2f})")

    signal_count = sum(1 for pin in abstract_pins if pin not in supply_nets)
    if findings:
        count = f"{len(findings)} finding" + ("s" if len(findings) > 1 else "")
        print(f"FAIL {name}: {count}: " + "; ".join(findings[:8]))
        for finding in findings[8:40]:
            print(f"  {finding}")
        if len(findings) > 40:
            print(f"  and {len(findings) - 40} more")
        return 1
    print(f"PASS {name}: {len(abstract_pins)} ports as in the layout ({signal_count} signal pins within their layout"
          f" shapes), SIZE {box.width() / 1000:g} x {box.height() / 1000:g} um, OVERLAP equal to the die area,"
          f" Metal1 to Metal5 blocked over the L but for an opening from each signal pin to its edge, clear of the notch, nothing on TopMetal2,"
          f" VDD and VSS on {supply_layer} at the ten feed points, GDS top cell {top_name} merged and clear of the notch")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        cannot_run("usage: check_abstract.py ABSTRACT_LEF TECH_LEF ROUTED_DEF GDS LIMITS_TOML")
    try:
        status = main(*sys.argv[1:])
    except (ValueError, IndexError, KeyError) as error:
        cannot_run(f"unreadable input ({type(error).__name__}: {error})")
    sys.exit(status)
