#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_wire_fit.py
# Wire RC per layer fitted to sign-off's extraction
# ----------------------------------------------------------------------------
"""Usage: eco_wire_fit.py START.def OUT.txt CORNER.spef... -- LEF...

Fits the resistance and capacitance per um of each routing layer, and the
resistance of each cut layer, to the start's sign-off parasitics. Each net's
total capacitance and summed resistance in a SPEF are set against its wire
length per layer and its via count in START.def, over the short nets that
run mostly on one layer. The detour factor is the routed length of the
two-pin nets between cells over the Manhattan distance of their pins' box
centres. OUT.txt takes one row per corner and layer, named by each SPEF's
file name. The LEF files are the technology's and the cells'.
"""

import hashlib
import math
import os
import re
import statistics
import sys

SHORT_UM = (5.0, 300.0)
DOMINANT_SHARE = 0.8
DETOUR_MIN_UM = 10.0
ECO_LAYERS = ("Metal1", "Metal2", "Metal3")
ROUTING_LAYER = re.compile(r"^(Metal\d|TopMetal\d)$")
CUT_LAYER = re.compile(r"^(Cont|Via\d|TopVia\d)$")


def fail(reason):
    print(f"FAIL eco_wire_fit: {reason}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:8]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


# ----------------------------------------------------------------------------
# Layout readers
# ----------------------------------------------------------------------------

def read_via_cuts(lef_paths, def_text):
    """Cut layer of every via that the LEF files and the DEF define."""
    cuts = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA" and name is None:
                name = words[1]
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"] and CUT_LAYER.match(words[1].rstrip(";")):
                cuts[name] = words[1].rstrip(";")
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if vias:
        for match in re.finditer(r"- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", vias.group(1)):
            cuts[match.group(1)] = match.group(3)
    return cuts


def read_lef_macros(lef_paths):
    """Size, pin boxes (um) and pin directions of every macro in the LEF files."""
    macros = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = [0.0, 0.0, {}, {}]
            elif macro and words[0] == "SIZE":
                macros[macro][0:2] = [float(words[1]), float(words[3])]
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][2][pin] = [math.inf, math.inf, -math.inf, -math.inf]
            elif pin and words[0] == "DIRECTION":
                macros[macro][3][pin] = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word != "MASK"]
                box = macros[macro][2][pin]
                box[0] = min([box[0]] + values[0::2])
                box[1] = min([box[1]] + values[1::2])
                box[2] = max([box[2]] + values[0::2])
                box[3] = max([box[3]] + values[1::2])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def def_components(def_text, path):
    """Master, origin (um) and orientation of every placed instance."""
    components = {}
    for entry in section(def_text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / 1000.0, int(words[index + 3]) / 1000.0, words[index + 5])
        components[unescape(words[1])] = (words[2], place)
    return components


def pin_centre(component, pin, macros):
    """Centre of a placed instance pin's box, in um."""
    master, place = component
    if place is None or master not in macros or pin not in macros[master][2]:
        return None
    width, height, pins, _ = macros[master]
    x0, y0, x1, y1 = pins[pin]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    origin_x, origin_y, orientation = place
    if orientation == "N":
        return origin_x + x, origin_y + y
    if orientation == "FS":
        return origin_x + x, origin_y + height - y
    if orientation == "FN":
        return origin_x + width - x, origin_y + y
    if orientation == "S":
        return origin_x + width - x, origin_y + height - y
    fail(f"orientation {orientation} is not read")


def def_nets(def_text, path):
    """Each net's DEF entry by its unescaped name."""
    nets = {}
    for entry in re.split(r"\n(?=\s+- )", section(def_text, "NETS", path)):
        words = entry.split(None, 2)
        if len(words) >= 2 and words[0] == "-":
            nets[unescape(words[1])] = entry
    return nets


def def_connections(entry):
    """Pins of a DEF net entry as (instance, pin), ports as ("PIN", name)."""
    head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
    return [(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def net_wiring(entry, cuts):
    """Wire length per layer (um) and vias per cut layer of a net."""
    lengths = {}
    vias = {}
    for piece in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", entry)[1:]:
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                close = index + 3 if words[index + 3] == ")" else index + 4
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
            elif word == "RECT":
                index += 7
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "+":
                break
            elif word in cuts:
                vias[cuts[word]] = vias.get(cuts[word], 0) + 1
                index += 1
            else:
                fail(f"unknown word {word} in the wiring of {entry.split()[1]}")
    return {layer: dbu / 1000.0 for layer, dbu in lengths.items()}, vias


def def_dbu(def_text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not match or match.group(1) != "1000":
        fail("the DEF's distance unit is not 1000 per um")


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------

def spef_header_value(text, key, path):
    match = re.search(rf"^\*{key} (\S+) (\S+)", text, re.M)
    if not match:
        fail(f"no *{key} in {path}")
    return float(match.group(1)), match.group(2)


def spef_name_map(text, path):
    match = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
    if not match:
        fail(f"no *NAME_MAP in {path}")
    names = {}
    for line in match.group(1).split("\n"):
        reference, name = line.split(" ", 1)
        names[reference] = name
    return names


def spef_totals(path):
    """Total capacitance (file units) and summed resistance of every net."""
    text = open(path).read()
    scale, unit = spef_header_value(text, "C_UNIT", path)
    if unit != "PF" or spef_header_value(text, "R_UNIT", path) != (1.0, "OHM"):
        fail(f"{path} is not in PF and OHM")
    names = spef_name_map(text, path)
    totals = {}
    for block in text.split("\n*D_NET ")[1:]:
        head, rest = block.split("\n", 1)
        reference, capacitance = head.split()
        resistance = 0.0
        parts = rest.split("*RES\n", 1)
        if len(parts) == 2:
            for line in parts[1].split("\n"):
                if line.startswith("*END"):
                    break
                resistance += float(line.split()[3])
        totals[unescape(names.get(reference, reference))] = (float(capacitance), resistance)
    if not totals:
        fail(f"no *D_NET in {path}")
    return scale, totals


# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

def least_squares(rows, values):
    """Coefficients that minimise the squared residual, by normal equations."""
    size = len(rows[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i] == 0:
                continue
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            fail("the fit is singular")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for j in range(column, size + 1):
                    matrix[r][j] -= factor * matrix[column][j]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def percentiles(values):
    cuts = statistics.quantiles(values, n=10)
    return cuts[0], statistics.median(values), cuts[-1]


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def main():
    if "--" not in sys.argv or sys.argv.index("--") < 4 or sys.argv.index("--") == len(sys.argv) - 1:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    def_path, out_path = sys.argv[1:3]
    spef_paths = sys.argv[3:split]
    lef_paths = sys.argv[split + 1:]

    # start wiring
    def_text = open(def_path).read()
    def_dbu(def_text)
    cuts = read_via_cuts(lef_paths, def_text)
    macros = read_lef_macros(lef_paths)
    components = def_components(def_text, def_path)
    wiring = {}
    detours = []
    for name, entry in def_nets(def_text, def_path).items():
        if "NONDEFAULTRULE" in entry:
            continue
        lengths, vias = net_wiring(entry, cuts)
        total = sum(lengths.values())
        if total <= 0:
            continue
        wiring[name] = (lengths, vias, total)
        pins = def_connections(entry)
        if len(pins) != 2 or any(instance == "PIN" or instance not in components for instance, _ in pins):
            continue
        ends = [pin_centre(components[instance], pin, macros) for instance, pin in pins]
        if None in ends:
            fail(f"no pin box for a pin of {name}")
        span = abs(ends[0][0] - ends[1][0]) + abs(ends[0][1] - ends[1][1])
        if span >= DETOUR_MIN_UM:
            detours.append(total / span)
    if not wiring or len(detours) < 100:
        fail(f"too few routed nets in {def_path}")

    # short nets on one layer
    chosen = {}
    for name, (lengths, vias, total) in wiring.items():
        if SHORT_UM[0] <= total <= SHORT_UM[1] and max(lengths.values()) >= DOMINANT_SHARE * total:
            chosen[name] = (lengths, vias, total)
    layers = sorted({layer for lengths, _, _ in chosen.values() for layer in lengths})
    via_layers = sorted({cut for _, vias, _ in chosen.values() for cut in vias})
    dominated = {layer: [name for name, (lengths, _, total) in chosen.items()
                         if lengths.get(layer, 0) >= DOMINANT_SHARE * total] for layer in layers}
    for layer in layers:
        if not ROUTING_LAYER.match(layer):
            fail(f"wire on {layer}, which is no routing layer")
    unfitted = [layer for layer in ECO_LAYERS if layer not in layers]
    for layer in unfitted:
        print(f"eco_wire_fit: {layer} carries no routed wire in the start, so it has no fit")

    detour = statistics.mean(detours)
    detour_spread = percentiles(detours)
    print(f"eco_wire_fit: {len(chosen)} short single-layer nets of {len(wiring)} routed, "
          f"length {SHORT_UM[0]:g} to {SHORT_UM[1]:g} um, one layer at least {DOMINANT_SHARE:.0%}")
    print(f"eco_wire_fit: detour factor {detour:.3f} (mean of {len(detours)} two-pin nets; "
          f"p10 {detour_spread[0]:.3f}, median {detour_spread[1]:.3f}, p90 {detour_spread[2]:.3f})")

    rows = []
    for spef_path in spef_paths:
        corner = os.path.basename(spef_path).rsplit(".", 1)[0]
        scale, totals = spef_totals(spef_path)
        names = [name for name in chosen if name in totals]
        if len(names) < 0.95 * len(chosen):
            fail(f"{spef_path} lacks {len(chosen) - len(names)} of the chosen nets")

        # capacitance on wire length, resistance on wire length and vias
        length_rows = [[chosen[name][0].get(layer, 0.0) for layer in layers] for name in names]
        via_rows = [[chosen[name][1].get(cut, 0) for cut in via_layers] for name in names]
        capacitances = [totals[name][0] * scale * 1000.0 for name in names]
        resistances = [totals[name][1] for name in names]
        per_um = least_squares(length_rows, capacitances)
        ohms = least_squares([a + b for a, b in zip(length_rows, via_rows)], resistances)
        c_fit = dict(zip(layers, per_um))
        r_fit = dict(zip(layers, ohms[:len(layers)]))
        via_fit = dict(zip(via_layers, ohms[len(layers):]))

        def residual_share(fitted, measured, coefficients):
            shares = []
            for row, value in zip(fitted, measured):
                if value > 0:
                    shares.append(abs(value - sum(c * v for c, v in zip(coefficients, row))) / value)
            return statistics.median(shares)

        c_residual = residual_share(length_rows, capacitances, per_um)
        r_residual = residual_share([a + b for a, b in zip(length_rows, via_rows)], resistances, ohms)
        print(f"eco_wire_fit: {corner} (C_UNIT {scale:g} PF), {len(names)} nets, median residual "
              f"{c_residual:.1%} of C and {r_residual:.1%} of R")
        print(f"  {'layer':<10} {'ohm/um':>8} {'fF/um':>8} {'nets':>6} {'fF/um p10':>10} {'median':>8} {'p90':>8}")

        # spread of each layer's own nets
        index_of = {name: index for index, name in enumerate(names)}
        for layer in layers:
            own = []
            for name in dominated[layer]:
                if name not in index_of:
                    continue
                index = index_of[name]
                lengths = chosen[name][0]
                others = sum(c_fit[other] * lengths.get(other, 0.0) for other in layers if other != layer)
                own.append((capacitances[index] - others) / lengths[layer])
            spread = percentiles(own) if len(own) >= 10 else (math.nan,) * 3
            print(f"  {layer:<10} {r_fit[layer]:8.4f} {c_fit[layer]:8.4f} {len(own):6d} "
                  f"{spread[0]:10.4f} {spread[1]:8.4f} {spread[2]:8.4f}")
            rows.append(f"wire  {corner:<16} {scale:5g} {layer:<9} {r_fit[layer]:8.4f} {c_fit[layer]:8.4f} "
                        f"{len(own):6d} {spread[0]:8.4f} {spread[1]:8.4f} {spread[2]:8.4f}")
        for cut in via_layers:
            print(f"  {cut:<10} {via_fit[cut]:8.2f} ohm a cut")
            rows.append(f"via   {corner:<16} {scale:5g} {cut:<9} {via_fit[cut]:8.2f}")

    # table
    with open(out_path, "w") as out:
        out.write("# " + "-" * 76 + "\n")
        out.write(f"# {os.path.basename(out_path)}\n")
        out.write("# Wire RC per layer from sign-off's extraction\n")
        out.write("# " + "-" * 76 + "\n\n")
        out.write("# Generated by scripts/eco_wire_fit.py from the start's routed DEF and its\n")
        out.write("# sign-off SPEF of each corner, never edited by hand. Made again with\n")
        out.write("#   python3 scripts/eco_wire_fit.py build/flow/route.def scripts/eco_wire_rc.txt \\\n")
        out.write("#     build/signoff/full/parasitics/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef \\\n")
        out.write("#     -- $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_{tech,stdcell}.lef \\\n")
        out.write("#     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef\n")
        out.write("# on the start's routed DEF and sign-off run.\n")
        out.write(f"# Inputs (SHA-256, first 8): {os.path.basename(def_path)} {digest(def_path)}")
        for spef_path in spef_paths:
            out.write(f", {os.path.basename(spef_path)} {digest(spef_path)}")
        out.write("\n")
        for layer in unfitted:
            out.write(f"# {layer} carries no routed wire in the start and has no row.\n")
        out.write("\n")
        out.write("# wire  corner  c_unit  layer  ohm_per_um  ff_per_um  nets  ff_p10  ff_median  ff_p90\n")
        out.write("# via   corner  c_unit  layer  ohm_per_cut\n")
        out.write("# detour  factor  nets  p10  median  p90\n")
        for row in rows:
            out.write(row + "\n")
        out.write(f"detour {detour:.3f} {len(detours)} {detour_spread[0]:.3f} {detour_spread[1]:.3f} {detour_spread[2]:.3f}\n")
    print(f"eco_wire_fit: wrote {out_path}")


if __name__ == "__main__":
    main()
