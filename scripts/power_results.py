#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_results.py
# Power, static drop and supply EM tables and maps
# ----------------------------------------------------------------------------

# Usage: scripts/power_results.py --signoff DIR --checks DIR --def DEF
#        --lefs "LEF ..." --config TOML --run LABEL --commit HASH
#        --tables RST --images DIR
# Every input is read and cross-checked before anything is written, so a
# missing file or an unparsed line leaves the committed results as they were.
# Exit 0 written, 2 an input is missing or unreadable.

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np
import klayout.db as db

NETS = ("VDD", "VSS")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
MAP_LAYERS = ("Metal1", "Metal5")
NEAR_LIMIT = 0.8       # share of the EM limit that is counted as close
IR_SCALE = 1.25        # power margin of the static drop limit
BIN = 10.0             # um per map cell
PIXELS = 3             # pixels per map cell
INDEX_BIN = 20.0       # um, for the wire index
name = "power_results"


class Unreadable(Exception):
    pass


def need(condition, reason):
    if not condition:
        raise Unreadable(reason)


def open_input(path):
    need(os.path.isfile(path), f"no {path}")
    need(os.path.getsize(path) > 0, f"{path} is empty")
    return open(path)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"unparsed number {text!r} in {where}")
    need(math.isfinite(value), f"{text} in {where}")
    return value


# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

def read_config(path):
    with open_input(path) as stream:
        config = tomllib.loads(stream.read())
    power = dict(config.get("power", {}))
    include = config.get("include")
    if include:
        with open_input(include) as stream:
            power.update(tomllib.loads(stream.read()).get("power", {}))
    for key in ("from_ns", "to_ns", "mode", "corner", "sources"):
        need(key in power, f"no [power] {key} in {path} or its include")
    for net in NETS:
        need(net in power["sources"], f"no feed points of {net} in the [power] sources")
    return power


# ----------------------------------------------------------------------------
# Sign-off report and power
# ----------------------------------------------------------------------------

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "workload_ns", "workload_energy_nj", "ir_drop_pct", "ir_drop_mv")


def read_report(path):
    with open_input(path) as stream:
        try:
            report = json.load(stream)
        except ValueError as error:
            raise Unreadable(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in POWER_FIGURES:
        need(key in figures, f"no figure {key} in {path}")
        number(figures[key], f"figure {key} of {path}")
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        need(check in checks, f"no {check} check in {path}")
    return report


def read_workload(report, path, signoff, power):
    items = {item.get("name"): item.get("text", "") for item in report["checks"]["power"].get("items", [])}
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    need(match, f"unparsed power item total in {path}: {items.get('total')!r}")
    workload = {"run": match.group(1), "mode": match.group(2), "corner": match.group(3)}
    period = re.search(r"signs it off at ([0-9.]+) ns", items.get("period/core_clk", ""))
    need(period, f"no period of core_clk in the power check of {path}")
    workload["period"] = number(period.group(1), path)

    notes = " ".join(report["checks"]["power"].get("notes", []))
    window = re.search(r"activity is counted from ([0-9.eE+-]+) to ([0-9.eE+-]+) ns", notes)
    need(window, f"no activity window in the power notes of {path}")

    # The note rounds the bounds, so the workload run's own FIGURE lines,
    # which the configuration names, give them exactly.
    names = (power["from_ns"], power["to_ns"])
    found = {}
    log = os.path.join(signoff, "activity", "run.log")
    with open_input(log) as stream:
        for line in stream:
            figure = re.match(r"FIGURE\s+(\S+)\s+(\S+)\s*$", line)
            if figure and figure.group(1) in names:
                found[figure.group(1)] = number(figure.group(2), log)
    bounds = []
    for bound, noted in zip(names, window.groups()):
        value = found.get(bound) if isinstance(bound, str) else float(bound)
        need(value is not None, f"no FIGURE {bound} in {log}")
        need(abs(value - number(noted, path)) <= 1.0, f"{log} gives {bound} {value}, the report {noted}")
        bounds.append(value)
    workload["from"], workload["to"] = bounds
    length = report["figures"]["workload_ns"]
    need(abs(bounds[1] - bounds[0] - length) <= 1.0,
         f"the window {bounds[0]} to {bounds[1]} ns does not match workload_ns {length} of {path}")
    return workload


def read_instances(signoff, figures):
    path = os.path.join(signoff, "power", "instances.tsv")
    totals = np.zeros(4)
    count = 0
    with open_input(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        need(header == ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
             f"unexpected columns in {path}: {header}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"unparsed line {line_number} of {path}")
            totals += [number(field, f"line {line_number} of {path}") for field in fields[2:]]
            count += 1
    need(count > 0, f"{path} has no instance")
    total_mw = totals[3] * 1e3
    need(abs(total_mw - figures["power_mw"]) <= 0.01 * figures["power_mw"],
         f"the instances of {path} add up to {total_mw:.2f} mW, the report gives {figures['power_mw']} mW")
    return count


# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

DROP_TEXT = re.compile(r"\s*(?P<pct>[0-9.eE+-]+) % \(at most (?P<limit>[0-9.]+)\), (?P<mv>[0-9.eE+-]+) mV "
                       r"at (?P<instance>\S+) \((?P<x>[-0-9.]+), (?P<y>[-0-9.]+)\)")


def read_drops(report, path):
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match or match.group(1) not in NETS:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        need(text, f"unparsed {item['name']} in {path}: {item.get('text')!r}")
        drops[match.group(1)] = {key: (value if key == "instance" else number(value, path))
                                 for key, value in text.groupdict().items()}
    for net in NETS:
        need(net in drops, f"no drop of {net} in {path}")
    return drops


def read_drop_125(path, drops):
    with open_input(path) as stream:
        lines = [line for line in stream if re.match(r"(PASS|FAIL) ir_drop_125:", line)]
    need(lines, f"no verdict of ir_drop_125 in {path}")
    verdict = lines[-1]
    need("cannot run" not in verdict, f"ir_drop_125 could not run: {verdict.strip()}")
    scaled = {}
    for net in NETS:
        match = re.search(rf"\b{net} ([0-9.]+)% \(([0-9.eE+-]+)% at workload power", verdict)
        need(match, f"no figure of {net} in {path}: {verdict.strip()}")
        share = number(match.group(2), path)
        need(abs(share - drops[net]["pct"]) <= 1e-3 * max(1.0, share),
             f"{path} is of another run ({net} {share}% against {drops[net]['pct']}% in the report): rerun ir_drop_125")
        scaled[net] = number(match.group(1), path)
    return scaled, verdict.split(":")[0]


def read_voltages(folder, net):
    path = os.path.join(folder, f"{net}.voltage.csv")
    with open_input(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        need([column.strip() for column in header] == ["Instance", "Terminal", "Layer", "X location",
                                                       "Y location", "Voltage"],
             f"unexpected columns in {path}: {header}")
        points = []
        places = []
        for line_number, row in enumerate(rows, 2):
            need(len(row) == 6, f"unparsed line {line_number} of {path}")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise Unreadable(f"unparsed line {line_number} of {path}: {row}")
            places.append(tuple(row[:5]))
    need(points, f"{path} has no node")
    values = np.array(points)
    need(np.isfinite(values).all(), f"a value in {path} is not finite")
    return values, sorted(places)


# ----------------------------------------------------------------------------
# Supply EM check outputs
# ----------------------------------------------------------------------------

EM_KINDS = ("", " rails", " cell pins", " macro pins")
EM_LINE = re.compile(r"^(?P<key>\S+(?: rails| cell pins| macro pins)?)\s+worst\s+(?P<ratio>[0-9.]+) of its limit, "
                     r"(?P<net>VDD|VSS) (?P<value>[0-9.]+) mA(?P<what>.*) at \((?P<x>[-0-9.]+), (?P<y>[-0-9.]+)\), "
                     r"(?P<over>\d+) of (?P<count>\d+) over$")


def read_em_limits(folder):
    path = os.path.join(folder, "supply_em.txt")
    with open_input(path) as stream:
        line = next((line for line in stream if line.startswith("limits ")), None)
    need(line, f"no limits line in {path}")
    limits = {layer: number(value, path) for layer, value in re.findall(r"(\w+) ([0-9.eE+-]+)", line.split(":", 1)[1])}
    for layer in LAYERS + VIAS:
        need(layer in limits, f"no limit of {layer} in {path}")
    return limits


def read_supply_em(folder, segments, check, required=LAYERS + VIAS):
    log = os.path.join(folder, "supply_em.log")
    with open_input(log) as stream:
        verdicts = [line.strip() for line in stream if re.match(rf"(PASS|FAIL) {check}:", line)]
    need(verdicts, f"no verdict of {check} in {log}")
    need("cannot run" not in verdicts[-1], f"{check} could not run: {verdicts[-1]}")

    path = os.path.join(folder, "supply_em.txt")
    rows = {}
    counted = {}
    with open_input(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if match := re.fullmatch(r"(VDD|VSS): (\d+) segments", line):
                counted[match.group(1)] = int(match.group(2))
            elif line.startswith("limits "):
                continue
            elif match := EM_LINE.match(line):
                record = match.groupdict()
                for key in ("ratio", "value", "x", "y"):
                    record[key] = number(record[key], path)
                record["over"] = int(record["over"])
                rows[record["key"]] = record
            elif re.match(r"\S+( rails| cell pins| macro pins)?\s+no current$", line):
                rows[line.split("  ")[0].strip()] = None
            elif line.startswith("on no shape") or line.startswith("    ") or line.startswith("out of balance ") \
                    or line.startswith("rail stretches without a bound "):
                continue
            else:
                raise Unreadable(f"unparsed line in {path}: {line!r}")
    for net in NETS:
        need(counted.get(net) == segments[net],
             f"{path} judged {counted.get(net)} segments of {net}, its current file {segments[net]}: rerun {check}")
    for layer in required:
        need(layer in rows, f"no line for {layer} in {path}")
    return rows


def read_near_counts(folder, rows, segments, check):
    scaled = read_supply_em(folder, segments, check, list(rows))
    counts = {}
    for key, record in rows.items():
        need(key in scaled, f"no line for {key} in {folder}/supply_em.txt")
        if record is None:
            counts[key] = 0
            continue
        other = scaled[key]
        need(other is not None and abs(other["ratio"] * NEAR_LIMIT - record["ratio"]) <= 0.002 + 1e-3 * record["ratio"],
             f"{folder} does not hold the same currents at {NEAR_LIMIT:g} of the limit ({key}): rerun it")
        counts[key] = other["over"]
    return counts


# ----------------------------------------------------------------------------
# Grid solve of the stand-in check
# ----------------------------------------------------------------------------

# The solve must have taken this run's instance powers, every one of them.
def read_solve(folder, signoff, instances, figures):
    copied = os.path.join(folder, "power", "instances.tsv")
    original = os.path.join(signoff, "power", "instances.tsv")
    with open_input(copied) as first, open_input(original) as second:
        need(first.read() == second.read(), f"{copied} is not the instance power of {signoff}: rerun supply_em_solved")
    log = os.path.join(folder, "grid_study.log")
    with open_input(log) as stream:
        lines = [line for line in stream if line.startswith("grid_study:")]
    match = re.match(r"grid_study: (\d+) of (\d+) instances with their own power, ([0-9.]+) mW in all", lines[-1]) \
        if lines else None
    need(match, f"no instance count of the solve in {log}")
    known, placed, total_mw = int(match.group(1)), int(match.group(2)), number(match.group(3), log)
    need(known == instances, f"the solve found {known} of the {instances} instances of {original} in its layout")
    need(abs(total_mw - figures["power_mw"]) <= 0.01 * figures["power_mw"],
         f"the solve drew {total_mw} mW over {placed} instances, the report gives {figures['power_mw']} mW")


# ----------------------------------------------------------------------------
# Layout: outline, macros and supply wires
# ----------------------------------------------------------------------------

def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open_input(path) as stream:
            text = stream.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    need(sizes, "no block macro in the layout's LEFs")
    return sizes


def read_layout(path, sizes):
    outline = None
    unit = None
    macros = []
    wires = {net: {layer: [] for layer in MAP_LAYERS} for net in NETS}
    section = None
    net = None
    with open_input(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = number(words[3], path)
            elif words[0] == "DIEAREA":
                values = [number(word, path) / unit for word in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
                if len(outline) == 2:
                    (x0, y0), (x1, y1) = outline
                    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                need(match, f"unparsed placement of {words[1]} in {path}")
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(1)) / unit, int(match.group(2)) / unit
                macros.append((x, y, x + width, y + height))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if net not in NETS:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", line)
                if not match or match.group(1) not in MAP_LAYERS or int(match.group(2)) == 0:
                    continue
                layer, width = match.group(1), int(match.group(2)) / unit
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3)):
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if x == "*" else number(x, path) / unit,
                                   previous[1] if y == "*" else number(y, path) / unit))
                need(points and None not in points[0], f"unparsed wire in {path}: {line.strip()}")
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    half = width / 2
                    wires[net][layer].append((min(x0, x1) - half, min(y0, y1) - half,
                                              max(x0, x1) + half, max(y0, y1) + half))
    need(unit and outline, f"no UNITS or DIEAREA in {path}")
    need(macros, f"no macro placed in {path}")
    for net in NETS:
        for layer in MAP_LAYERS:
            need(wires[net][layer], f"no {layer} wire of {net} in {path}")
    return outline, macros, wires


class WireIndex:
    def __init__(self, boxes):
        self.bins = {}
        for box in boxes:
            for i in range(math.floor(box[0] / INDEX_BIN), math.floor(box[2] / INDEX_BIN) + 1):
                for j in range(math.floor(box[1] / INDEX_BIN), math.floor(box[3] / INDEX_BIN) + 1):
                    self.bins.setdefault((i, j), []).append(box)

    def holding(self, x0, y0, x1, y1, slack=0.002):
        xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
        return [box for box in self.bins.get((math.floor(xm / INDEX_BIN), math.floor(ym / INDEX_BIN)), ())
                if box[0] - slack <= min(x0, x1) and max(x0, x1) <= box[2] + slack
                and box[1] - slack <= min(y0, y1) and max(y0, y1) <= box[3] + slack]


# ----------------------------------------------------------------------------
# Segment currents
# ----------------------------------------------------------------------------

# Without wire indexes the file is only read through and counted.
def read_currents(folder, net, indexes=None, limits=None):
    path = os.path.join(folder, f"{net}.current.csv")
    ratios = {layer: [] for layer in MAP_LAYERS}
    off_grid = {layer: 0 for layer in MAP_LAYERS}
    count = 0
    with open_input(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        need(len(header) == 7 and "Current" in header[6], f"unexpected columns in {path}: {header}")
        for line_number, row in enumerate(rows, 2):
            count += 1
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamps = abs(float(current)) * 1e3
            except ValueError:
                raise Unreadable(f"unparsed line {line_number} of {path}: {row}")
            need(math.isfinite(milliamps), f"current {current} on line {line_number} of {path}")
            if indexes is None or layer0 != layer1 or layer0 not in ratios:
                continue
            holding = indexes[layer0].holding(x0, y0, x1, y1)
            if not holding:
                off_grid[layer0] += 1
                continue
            if abs(y1 - y0) <= abs(x1 - x0):
                width = max(box[3] for box in holding) - min(box[1] for box in holding)
            else:
                width = max(box[2] for box in holding) - min(box[0] for box in holding)
            # A solved segment can span several map cells, so it marks every
            # cell along its length.
            ratio = milliamps / width / limits[layer0]
            steps = max(1, math.ceil(math.hypot(x1 - x0, y1 - y0) / (BIN / 2)))
            ratios[layer0].extend((x0 + (x1 - x0) * k / steps, y0 + (y1 - y0) * k / steps, ratio)
                                  for k in range(steps + 1))
    need(count > 0, f"{path} has no segment")
    return count, {layer: np.array(values).reshape(-1, 3) for layer, values in ratios.items()}, off_grid


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

SEQUENCE = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
OVER = np.array([(240, 120, 40), (200, 20, 30), (110, 0, 40)], float)
BACKGROUND = (255, 255, 255)
EMPTY = (215, 215, 215)
INK = np.array((0, 0, 0), float)
TEXT = db.TextGenerator.default_generator()


# values in units of the limit, up to 1 on a sequential ramp and above it on a red one
def colours(values):
    values = np.clip(values, 0.0, 2.0)
    below = np.clip(values, 0.0, 1.0) * (len(SEQUENCE) - 1)
    above = (np.clip(values, 1.0, 2.0) - 1.0) * (len(OVER) - 1)
    result = np.empty(values.shape + (3,))
    for ramp, position, mask in ((SEQUENCE, below, values <= 1.0), (OVER, above, values > 1.0)):
        index = np.minimum(position.astype(int), len(ramp) - 2)
        fraction = (position - index)[..., None]
        result[mask] = (ramp[index] * (1 - fraction) + ramp[index + 1] * fraction)[mask]
    return result


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.empty((height, width, 3))
        self.pixels[:] = BACKGROUND

    # KLayout's built-in font has capitals only, so every label is upper case.
    def text(self, x, y, string, size=13, anchor="left"):
        region = TEXT.text(string, 0.001)
        box = region.bbox()
        step = round(700 / size)
        columns, rows = box.width() // step + 2, box.height() // step + 2
        cover = np.array(region.rasterize(db.Point(box.left, box.bottom), db.Vector(step, step), columns, rows))
        alpha = np.clip(cover / (step * step), 0, 1)[::-1][..., None]
        left = {"left": x, "right": x - columns, "centre": x - columns // 2}[anchor]
        top = y - rows
        height, width, _ = self.pixels.shape
        x0, y0, x1, y1 = max(left, 0), max(top, 0), min(left + columns, width), min(top + rows, height)
        if x1 <= x0 or y1 <= y0:
            return
        alpha = alpha[y0 - top:y1 - top, x0 - left:x1 - left]
        area = self.pixels[y0:y1, x0:x1]
        area[:] = area * (1 - alpha) + INK * alpha

    def rectangle(self, x0, y0, x1, y1, colour):
        self.pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour

    def line(self, x0, y0, x1, y1, colour, thickness=1):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * 2) + 1
        for t in np.linspace(0.0, 1.0, steps):
            x, y = int(round(x0 + (x1 - x0) * t)), int(round(y0 + (y1 - y0) * t))
            self.rectangle(x - thickness // 2, y - thickness // 2, x - thickness // 2 + thickness,
                           y - thickness // 2 + thickness, colour)


# even-odd rule
def inside(outline, x, y):
    result = np.zeros(x.shape, bool)
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        crosses = (y0 > y) != (y1 > y)
        with np.errstate(divide="ignore", invalid="ignore"):
            at = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
        result ^= crosses & (x < at)
    return result


# worst value of each map cell, gaps closed from the neighbours
def bin_maximum(points, extent, fill):
    columns, rows = math.ceil(extent[0] / BIN), math.ceil(extent[1] / BIN)
    grid = np.full((rows, columns), -np.inf)
    if len(points):
        i = np.clip((points[:, 0] / BIN).astype(int), 0, columns - 1)
        j = np.clip((points[:, 1] / BIN).astype(int), 0, rows - 1)
        np.maximum.at(grid, (j, i), points[:, 2])
    for _ in range(fill):
        empty = np.isneginf(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbours = np.max([padded[1 + dj:rows + 1 + dj, 1 + di:columns + 1 + di]
                             for di in (-1, 0, 1) for dj in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]
    return grid


def draw_map(grid, outline, macros, feeds, titles, scale_label, ticks, limit):
    rows, columns = grid.shape
    left, top, right, bottom = 64, 62, 130, 44
    width, height = columns * PIXELS, rows * PIXELS
    canvas = Canvas(left + width + right, top + height + bottom)

    centres_x = (np.arange(columns) + 0.5) * BIN
    centres_y = (np.arange(rows) + 0.5) * BIN
    core = inside(outline, *np.meshgrid(centres_x, centres_y))
    cells = np.empty((rows, columns, 3))
    cells[:] = BACKGROUND
    cells[core] = EMPTY
    known = core & ~np.isneginf(grid)
    cells[known] = colours(grid[known] / limit)
    picture = np.repeat(np.repeat(cells[::-1], PIXELS, axis=0), PIXELS, axis=1)
    canvas.pixels[top:top + height, left:left + width] = picture

    def to_pixel(x, y):
        return left + x / BIN * PIXELS, top + height - y / BIN * PIXELS

    for x0, y0, x1, y1 in macros:
        corners = [to_pixel(x0, y0), to_pixel(x0, y1), to_pixel(x1, y1), to_pixel(x1, y0)]
        for (a, b), (c, d) in zip(corners, corners[1:] + corners[:1]):
            canvas.line(a, b, c, d, (90, 90, 90))
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        canvas.line(*to_pixel(x0, y0), *to_pixel(x1, y1), (0, 0, 0), 2)
    for x, y in feeds:
        px, py = (int(round(value)) for value in to_pixel(x, y))
        canvas.rectangle(px - 5, py - 5, px + 6, py + 6, (0, 0, 0))
        canvas.rectangle(px - 3, py - 3, px + 4, py + 4, (255, 255, 255))

    # axes in um
    for value in range(0, int(columns * BIN) + 1, 500):
        px = int(round(to_pixel(value, 0)[0]))
        canvas.rectangle(px, top + height, px + 1, top + height + 5, (0, 0, 0))
        canvas.text(px, top + height + 20, str(value), 12, "centre")
    for value in range(0, int(rows * BIN) + 1, 500):
        py = int(round(to_pixel(0, value)[1]))
        canvas.rectangle(left - 5, py, left, py + 1, (0, 0, 0))
        canvas.text(left - 8, py + 6, str(value), 12, "right")
    canvas.text(left + width, top + height + 38, "UM", 12, "right")
    canvas.text(left, 24, titles[0], 15)
    canvas.text(left, 44, titles[1], 12)

    # colour bar, bottom to top in limit units
    bar_left, bar_width = left + width + 70, 18
    top_value = ticks[-1] / limit
    for row in range(height):
        value = (height - row - 0.5) / height * top_value
        canvas.pixels[top + row, bar_left:bar_left + bar_width] = colours(np.array([value]))[0]
    for tick in ticks:
        py = int(round(top + height - tick / limit / top_value * height))
        canvas.rectangle(bar_left + bar_width, py, bar_left + bar_width + 5, py + 1, (0, 0, 0))
        canvas.text(bar_left + bar_width + 8, py + 6, f"{tick:g}", 12)
    py = int(round(top + height - height / top_value))
    canvas.rectangle(bar_left - 4, py, bar_left + bar_width + 5, py + 2, (0, 0, 0))
    canvas.text(bar_left - 8, py + 6, "LIMIT", 11, "right")
    canvas.text(bar_left - 8, top - 8, scale_label, 12)
    return np.clip(np.round(canvas.pixels), 0, 255).astype(np.uint8)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def block(label, lines):
    return [f".. {label} start", ""] + lines + [f".. {label} end", ""]


# rows of a supply EM table
def em_keys(rows):
    return [key for layer in LAYERS + VIAS for key in (layer + kind for kind in EM_KINDS) if key in rows]


def em_table(rows, near, limits):
    table = []
    for key in em_keys(rows):
        record = rows[key]
        layer = key.split()[0]
        limit = f"{limits[layer]:g} mA/um" if layer in LAYERS else f"{limits[layer]:g} mA"
        if record is None:
            table.append([key, limit, "no current", "0.00", "", "0", "0"])
            continue
        ratio = f"{record['ratio']:.2f}"
        table.append([key, limit, f"{record['value']:.4f} ({record['net']})",
                      f"**{ratio}**" if record["ratio"] >= 1.0 else ratio,
                      f"({record['x']:.1f}, {record['y']:.1f})", f"{near[key]:,}", f"{record['over']:,}"])
    return table


def em_comparison(record, others):
    """Worst ratio of each layer and via class in the check of record and
    in the other checks, each over all its kinds of shape."""
    def by_layer(rows):
        worst = {}
        for key, row in rows.items():
            layer = key.split()[0]
            if row is not None and row["ratio"] > worst.get(layer, (0.0, None))[0]:
                worst[layer] = (row["ratio"], key)
        return worst

    tables = [by_layer(rows) for rows in [record] + others]
    table = []
    for layer in LAYERS + VIAS:
        cells = []
        for worst in tables:
            ratio, key = worst.get(layer, (0.0, None))
            kind = key.partition(" ")[2] if key else ""
            # the older checks name the macros' Metal4 pins cell pins, and
            # plain Metal1 holds the rails
            kind = {("Metal4", "cell pins"): "macro pins", ("Metal1", ""): "rails"}.get((layer, kind), kind) \
                if key else ""
            text = f"{ratio:.2f}" + (f" ({kind})" if kind else "")
            cells.append(f"**{text}**" if ratio >= 1.0 else text)
        table.append([layer] + cells)
    return table


def read_rail_bounds(folder, limits):
    path = os.path.join(folder, "rails.csv")
    points = []
    with open_input(path) as stream:
        rows = csv.reader(stream)
        need(next(rows, None) == ["net", "west", "east", "y", "ratio", "through"], f"unexpected columns in {path}")
        for line_number, row in enumerate(rows, 2):
            try:
                west, east, y, ratio = (float(value) for value in row[1:5])
            except ValueError:
                raise Unreadable(f"unparsed line {line_number} of {path}: {row}")
            steps = max(1, math.ceil((east - west) / (BIN / 2)))
            points.extend((west + (east - west) * k / steps, y, ratio) for k in range(steps + 1))
    need(points, f"{path} holds no rail")
    return np.array(points).reshape(-1, 3)


def main():
    parser = argparse.ArgumentParser(description="Power integrity tables and maps")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--images", required=True)
    options = parser.parse_args()
    need(options.run.strip() and options.commit.strip(), "the run and its commit must be named")
    run = f"{options.run} (commit {options.commit})"

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    power = read_config(options.config)
    report_path = os.path.join(options.signoff, "report.json")
    report = read_report(report_path)
    figures = {key: float(report["figures"][key]) for key in POWER_FIGURES}
    workload = read_workload(report, report_path, options.signoff, power)
    need((workload["mode"], workload["corner"]) == (power["mode"], power["corner"]),
         f"the run took power in {workload['mode']} at {workload['corner']}, "
         f"the configuration asks for {power['mode']} at {power['corner']}")
    items = {item.get("name"): item.get("text", "") for item in report["checks"]["power"]["items"]}
    annotated = re.match(r"([0-9.]+) % .*of (\d+) pins", items.get("annotated", ""))
    need(annotated, f"unparsed power item annotated in {report_path}: {items.get('annotated')!r}")
    if report.get("not_run"):
        checks_run = f"{', '.join(report['checks'])} only"
    else:
        checks_run = f"all {len(report['checks'])}"
    instances = read_instances(options.signoff, figures)
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    drops = read_drops(report, report_path)
    scaled, verdict_125 = read_drop_125(os.path.join(options.checks, "ir_drop_125.txt"), drops)

    sizes = read_macro_sizes(options.lefs.split())
    outline, macros, wires = read_layout(options.def_path, sizes)
    extent = (max(x for x, _ in outline), max(y for _, y in outline))

    # supply EM of record on the run's own solution where it holds, then on
    # its raw currents and on the layout tool's solution
    record_folder = os.path.join(options.checks, "supply_em_balanced")
    signoff_folder = os.path.join(options.checks, "supply_em")
    solved_folder = os.path.join(options.checks, "supply_em_solved")
    solve = os.path.join(solved_folder, "solve")
    read_solve(solve, options.signoff, instances, figures)
    limits = read_em_limits(record_folder)
    for folder in (signoff_folder, solved_folder):
        need(read_em_limits(folder) == limits, f"{folder} and {record_folder} hold different limits")
    segments, ratios, off_grid, signoff_segments = {}, {}, {}, {}
    for net in NETS:
        indexes = {layer: WireIndex(wires[net][layer]) for layer in MAP_LAYERS}
        signoff_segments[net], ratios[net], off_grid[net] = read_currents(os.path.join(options.signoff, "ir"), net,
                                                                          indexes, limits)
        segments[net] = read_currents(os.path.join(solve, "ir"), net)[0]
    em_rows = read_supply_em(record_folder, signoff_segments, "supply_em_balanced",
                             [key for key in LAYERS + VIAS if key != "Metal1"]
                             + ["Metal1 rails", "Metal1 cell pins", "Metal4 macro pins"])
    near = read_near_counts(os.path.join(options.checks, "supply_em_balanced_near"), em_rows, signoff_segments,
                            "supply_em_balanced")
    rail_points = read_rail_bounds(record_folder, limits)
    signoff_rows = read_supply_em(signoff_folder, signoff_segments, "supply_em")
    solved_rows = read_supply_em(solved_folder, segments, "supply_em_solved")

    # The solve's terminals must be the run's own, so both solved one layout.
    node_drops = {}
    for net in NETS:
        values, places = read_voltages(os.path.join(options.signoff, "ir"), net)
        need(read_voltages(os.path.join(solve, "ir"), net)[1] == places,
             f"the terminals of {net} in {solve}/ir differ from those of {options.signoff}/ir: "
             f"the solve is of another layout")
        drop = supply - values[:, 2] if net == "VDD" else values[:, 2]
        node_drops[net] = np.column_stack([values[:, 0], values[:, 1], drop / supply * 100.0])
        worst = node_drops[net][:, 2].max()
        need(abs(worst - drops[net]["pct"]) <= 0.01 + 0.01 * drops[net]["pct"],
             f"the worst cell of {net} in its voltage file drops {worst:.4f}%, the report gives {drops[net]['pct']}%")

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------

    out = [".. " + "-" * 75,
           f".. {os.path.basename(options.tables)}",
           ".. Generated by make power-results, do not edit",
           ".. " + "-" * 75,
           ""]

    length = workload["to"] - workload["from"]
    out += block("window", [
        f"The workload of {run} is given below.",
        "",
        *list_table(f"Workload, {run}", ["Figure", "Value"], [
            ["Testbench run", f"``{workload['run']}``"],
            ["Window start (``{}``)".format(power["from_ns"]), f"{workload['from']:,.1f} ns"],
            ["Window end (``{}``)".format(power["to_ns"]), f"{workload['to']:,.1f} ns"],
            ["Window length", f"{length:,.1f} ns, {length / workload['period']:,.0f} cycles of core_clk"],
            ["Energy in the window", f"{figures['workload_energy_nj']:,.1f} nJ"],
            ["Corner and mode", f"{workload['corner']}, {workload['mode']}"],
            ["Pins with activity from the run", f"{annotated.group(1)}% of {int(annotated.group(2)):,}"],
            ["Sign-off checks in the run", f"{checks_run} (verdict {report.get('verdict', 'none')})"],
        ], [45, 55])])

    total = figures["power_mw"]
    groups = [("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
              ("Leakage", "leakage_power_mw"), ("Clock network", "clock_power_mw"),
              ("Sequential cells", "sequential_power_mw"), ("Combinational cells", "combinational_power_mw"),
              ("Macros", "macro_power_mw")]
    for first, last in ((0, 3), (3, 7)):
        part = sum(figures[key] for _, key in groups[first:last])
        need(abs(part - total) <= 0.001 * total,
             f"{', '.join(key for _, key in groups[first:last])} add up to {part:.3f} mW, not {total:.3f} mW")
    power_rows = [[label, f"{figures[key]:.2f}", f"{figures[key] / total * 100:.1f}%"] for label, key in groups]
    power_rows.append(["Total", f"{total:.2f}", "100%"])
    out += block("power", [
        f"The power of {run} over the window, summed over {instances:,} instances, is given below. "
        f"The first three rows divide the total by kind and the next four by class.",
        "",
        *list_table(f"Power at the workload, {run}", ["Group", "Power (mW)", "Share"], power_rows,
                    [50, 25, 25])])

    drop_rows = []
    for net in NETS:
        drop = drops[net]
        drop_rows.append([net, f"{drop['pct']:.3f}% ({drop['mv']:.2f} mV)", f"{scaled[net]:.3f}%",
                          f"``{drop['instance']}``", f"({drop['x']:.1f}, {drop['y']:.1f})"])
    out += block("drop", [
        f"The static drop of each rail in {run} is given below, in percent of the {supply:.2f} V supply, "
        f"at workload power and at {IR_SCALE:g} times it, with the cell that sees the worst drop.",
        "",
        *list_table(f"Static drop, {run}",
                    ["Rail", "Workload power", f"{IR_SCALE:g} times", "Worst cell", "Place (um)"],
                    drop_rows, [10, 22, 14, 34, 20])])

    out += block("em", [
        f"The supply EM of {run} is given below for each layer and via class, over both rails. "
        f"Wire figures are densities in mA/um and via figures are currents in mA per cut. "
        f"The last two columns count the segments, rail stretches, vias or pins above {NEAR_LIMIT:g} and "
        f"1.0 times the limit.",
        "",
        *list_table(f"Supply EM, {run}",
                    ["Layer or via", "Derated limit", "Worst", "Ratio", "Place (um)",
                     f"Over {NEAR_LIMIT:g}x", "Over 1.0x"],
                    em_table(em_rows, near, limits), [20, 14, 18, 8, 18, 11, 11])])

    out += block("em_compare", [
        f"The worst ratio of each layer and via class is compared below with the same limits on the sign-off "
        f"run's raw per-segment currents and on the layout tool's own solution of the same layout, both of "
        f"{run}. A kind of shape is named where it holds the worst figure of its layer.",
        "",
        *list_table(f"Supply EM by solution, {run}",
                    ["Layer or via", "Of record", "Raw sign-off currents", "Layout tool's solution"],
                    em_comparison(em_rows, [signoff_rows, solved_rows]), [22, 26, 26, 26])])

    # ------------------------------------------------------------------------
    # Maps
    # ------------------------------------------------------------------------

    stamp = f"{options.run}, commit {options.commit}".upper()
    feeds = {net: [(source[1], source[2]) for source in power["sources"][net]] for net in NETS}
    drop_limit = max(drops[net]["limit"] for net in NETS)
    pictures = {}
    for net in NETS:
        grid = bin_maximum(node_drops[net], extent, 2)
        pictures[f"power_drop_{net.lower()}.png"] = draw_map(
            grid, outline, macros, feeds[net],
            (f"{net} STATIC DROP AT WORKLOAD POWER, % OF {supply:.2f} V", stamp), "DROP %",
            [0, 0.4, 0.8, 1.2, 1.6, 2.0], drop_limit)
    map_worst = {}
    titles = {"Metal1": "METAL1 RAIL CURRENT BOUND OVER THE DERATED LIMIT, VDD AND VSS",
              "Metal5": "METAL5 SIGN-OFF CURRENT DENSITY OVER THE DERATED LIMIT, VDD AND VSS"}
    for layer in MAP_LAYERS:
        if layer == "Metal1":
            points = rail_points
        else:
            points = np.concatenate([ratios[net][layer] for net in NETS])
        map_worst[layer] = points[:, 2].max() if len(points) else 0.0
        grid = bin_maximum(points, extent, 0)
        pictures[f"power_em_{layer.lower()}.png"] = draw_map(
            grid, outline, macros, feeds["VDD"] + feeds["VSS"], (titles[layer], stamp), "RATIO",
            [0, 0.5, 1.0, 1.5, 2.0], 1.0)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    os.makedirs(options.images, exist_ok=True)
    for file_name, image in pictures.items():
        write_png(os.path.join(options.images, file_name) + ".new", image)
    with open(options.tables + ".new", "w") as stream:
        stream.write("\n".join(out).rstrip("\n") + "\n")
    for file_name in pictures:
        os.replace(os.path.join(options.images, file_name) + ".new", os.path.join(options.images, file_name))
    os.replace(options.tables + ".new", options.tables)

    print(f"{name}: {options.tables} and {len(pictures)} maps in {options.images} from {run}")
    for layer in MAP_LAYERS:
        key = "Metal1 rails" if layer == "Metal1" else layer
        check = em_rows[key]["ratio"] if em_rows.get(key) else 0.0
        skipped = sum(off_grid[net][layer] for net in NETS) if layer != "Metal1" else 0
        print(f"{name}: {layer} map worst {map_worst[layer]:.3f} of the limit against {check:.3f} in "
              f"supply_em_balanced, {skipped} segments off the grid wires left out")
    verdicts = [f"{'FAIL' if any(row and row['over'] for row in rows.values()) else 'PASS'} {check}"
                for rows, check in ((em_rows, "supply_em_balanced"), (signoff_rows, "supply_em"),
                                    (solved_rows, "supply_em_solved"))]
    print(f"{name}: {verdict_125}, {', '.join(verdicts)}")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"{name}: cannot write the results: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"{name}: cannot write the results: crashed: {error!r}", file=sys.stderr)
        sys.exit(2)
