#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_parasitics.py
# Sign-off parasitics with the ECO's changed nets estimated
# ----------------------------------------------------------------------------
"""Usage: eco_parasitics.py [--wires ROUTED.tsv] [--rc TABLE] START.def CHANGES.tsv
                         START.spef OUT.spef [START.spef OUT.spef ...] -- LEF...

Writes, for each corner's sign-off SPEF of the start, a SPEF in which every
net that CHANGES.tsv leaves alone is exactly the start's and each changed net
is estimated on sign-off's own wire resistance and capacitance.

CHANGES.tsv has a header line and the columns net, instance, pin, direction
(in, out or removed), x_um, y_um (the centre of the pin's box) and new (1 if
the pin joined the net in the ECO). A port has the instance PIN. Every pin of
a changed net after the ECO is listed, and a pin that left it with the
direction removed. ROUTED.tsv, once the changed nets are routed, has a
header line and the columns net, layer and value, which is the net's whole
routed length in um on a metal layer or its count of cuts on a via layer. A
layer without a row has no wire of the net.

A net of the start keeps its extracted tree. Its pins that left are taken
off *CONN and their nodes stay as internal nodes. Each new pin is joined by
a branch from the nearest pin that the net kept, of Manhattan length times
the detour factor, horizontal on Metal3 and vertical on Metal2 with a Via1
and, where Metal3 is used, a Via2 at each end. A new net is a minimum
spanning tree by Manhattan distance from its driver. With ROUTED.tsv each
net's branches take the wire and cuts that routing added to it on each
layer, shared out by their estimated lengths. A net's start tree is scaled
by the capacitance and resistance of the wire that it lost, and of the wire
that it gained where it has no branch.

R and C per um, cut resistance and the detour factor come from TABLE, whose
rows are chosen by the SPEF's file name and must agree with its C_UNIT.
Each branch's capacitance is then scaled by the median, over the start's
nets around it, of their capacitance in the SPEF over the fitted one. Wire
lost or gained in a start tree takes that net's own ratio.
"""

import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wire_fit import (def_components, def_connections, def_dbu, def_nets, net_wiring,  # noqa: E402
                          read_lef_macros, read_via_cuts, section, unescape)

TOOL = "eco_parasitics"
DEFAULT_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_wire_rc.txt")
SEGMENT_UM = 25.0
LOCAL_MARGIN_UM = 25.0
LOCAL_NETS = 30
LOCAL_BIN_UM = 50.0
HORIZONTAL = "Metal3"
VERTICAL = "Metal2"
SPEF_DIRECTION = {"in": "I", "out": "O"}
LEF_DIRECTION = {"in": "INPUT", "out": "OUTPUT"}


def fail(reason):
    print(f"FAIL {TOOL}: {reason}")
    sys.exit(1)


def spef_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def pin_label(instance, pin):
    return pin if instance == "PIN" else f"{instance}/{pin}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path):
    """Rows of a tab-separated table after its header, with line numbers.

    Lines that start with # are comments.
    """
    if not os.path.isfile(path):
        fail(f"no table {path}")
    rows = []
    header = False
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if not header:
            if not line.lower().startswith("net\t"):
                fail(f"{path}:{number} is no header line")
            header = True
            continue
        rows.append((number, line.rstrip("\n").split("\t")))
    return rows


class Change:
    def __init__(self, path, number, words):
        if len(words) != 7:
            fail(f"{path}:{number} has {len(words)} columns, not 7")
        self.net, self.instance, self.pin, self.direction = [unescape(word.strip()) for word in words[:4]]
        self.new = words[6].strip()
        self.where = f"{path}:{number}"
        if self.direction not in ("in", "out", "removed") or self.new not in ("0", "1"):
            fail(f"{self.where} has direction {self.direction} and new {self.new}")
        self.new = self.new == "1"
        if self.direction == "removed" and self.new:
            fail(f"{self.where} removes a pin that is new")
        self.x = self.y = None
        if self.direction != "removed":
            try:
                self.x, self.y = float(words[4]), float(words[5])
            except ValueError:
                fail(f"{self.where} has no position")

    @property
    def key(self):
        return (self.instance, self.pin)


def read_changes(path):
    nets = {}
    for number, words in read_table(path):
        change = Change(path, number, words)
        pins = nets.setdefault(change.net, {})
        if change.key in pins:
            fail(f"{change.where} lists {pin_label(*change.key)} on {change.net} twice")
        pins[change.key] = change
    if not nets:
        fail(f"{path} names no net")
    return nets


def read_wires(path, changed):
    wires = {}
    for number, words in read_table(path):
        if len(words) != 3:
            fail(f"{path}:{number} has {len(words)} columns, not 3")
        net, layer = unescape(words[0].strip()), words[1].strip()
        if net not in changed:
            fail(f"{path}:{number} names {net}, which is no changed net")
        try:
            value = float(words[2])
        except ValueError:
            fail(f"{path}:{number} has no number")
        wires.setdefault(net, {})[layer] = wires.get(net, {}).get(layer, 0.0) + value
    for net in changed:
        if net not in wires:
            fail(f"{path} has no wiring of {net}")
    return wires


def read_rc(path):
    """Per corner: C_UNIT, layer (ohm/um, fF/um), cut ohms; and the detour."""
    if not os.path.isfile(path):
        fail(f"no RC table {path}")
    corners = {}
    detour = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "wire":
            corner = corners.setdefault(words[1], {"c_unit": float(words[2]), "wire": {}, "via": {}})
            corner["wire"][words[3]] = (float(words[4]), float(words[5]))
        elif words[0] == "via":
            corner = corners.setdefault(words[1], {"c_unit": float(words[2]), "wire": {}, "via": {}})
            corner["via"][words[3]] = float(words[4])
        elif words[0] == "detour":
            detour = float(words[1])
        else:
            fail(f"{path} has an unknown row: {line.strip()}")
    if detour is None or not corners:
        fail(f"{path} has no detour factor or no corner")
    return corners, detour


# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

def check_start(changes, def_path, lef_paths):
    """Checks every changed net and pin against the start's DEF and LEF."""
    def_text = open(def_path).read()
    def_dbu(def_text)
    nets = def_nets(def_text, def_path)
    components = def_components(def_text, def_path)
    macros = read_lef_macros(lef_paths)
    ports = {unescape(name) for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section(def_text, "PINS", def_path), re.M)}
    net_of = {}
    for name, entry in nets.items():
        for pin in def_connections(entry):
            net_of[pin] = name
    masters = {}

    for net, pins in changes.items():
        start = set(def_connections(nets[net])) if net in nets else None
        if start is None and not all(change.new for change in pins.values()):
            fail(f"net {net} is not in the start, but the table has pins that were on it")
        for key, change in pins.items():
            instance, pin = key
            if instance == "PIN":
                if pin not in ports:
                    fail(f"{change.where}: port {pin} is not in the start")
            else:
                if instance not in components:
                    fail(f"{change.where}: instance {instance} is not in the start")
                master = components[instance][0]
                if master not in macros or pin not in macros[master][2]:
                    fail(f"{change.where}: {master} has no pin {pin}")
                direction = macros[master][3].get(pin)
                if change.direction != "removed" and direction != LEF_DIRECTION[change.direction]:
                    fail(f"{change.where}: {master} pin {pin} is {direction}, not {change.direction}")
                masters[instance] = master
            if not change.new:
                if key not in start:
                    fail(f"{change.where}: {pin_label(*key)} is not on net {net} in the start")
            elif start is not None and key in start:
                fail(f"{change.where}: {pin_label(*key)} is new on net {net} but was on it in the start")
            elif key in net_of:
                old = net_of[key]
                if old not in changes or key not in changes[old] or changes[old][key].direction != "removed":
                    fail(f"{change.where}: {pin_label(*key)} joins {net} but stays on {old}, which the table "
                         f"does not list it as removed from")
        if start is not None:
            for key in start:
                if key not in pins:
                    fail(f"pin {pin_label(*key)} of net {net} in the start is not in the table")
    return def_text, nets, masters


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

class Spef:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no SPEF {path}")
        self.path = path
        self.text = open(path).read()
        match = re.search(r"^\*C_UNIT (\S+) PF$", self.text, re.M)
        if not match or not re.search(r"^\*R_UNIT 1 OHM$", self.text, re.M):
            fail(f"{path} is not in PF and OHM")
        self.c_unit = float(match.group(1))

        # name map
        match = re.search(r"^\*NAME_MAP\n(.*?\n)\n", self.text, re.S | re.M)
        if not match:
            fail(f"no *NAME_MAP in {path}")
        self.map_end = match.end(1)
        self.names = {}
        self.references = {}
        self.ambiguous = set()
        self.highest = 0
        for line in match.group(1).splitlines():
            reference, name = line.split(" ", 1)
            self.names[reference] = name
            plain = unescape(name)
            if plain in self.references:
                self.ambiguous.add(plain)
            self.references[plain] = reference
            self.highest = max(self.highest, int(reference[1:]))
        self.added = []

        # nets
        self.starts = [match.start() + 1 for match in re.finditer(r"\n\*D_NET ", self.text)]
        if not self.starts:
            fail(f"no *D_NET in {path}")
        self.blocks = {}
        for index, start in enumerate(self.starts):
            end = self.starts[index + 1] if index + 1 < len(self.starts) else len(self.text)
            reference = self.text[start:self.text.index(" ", start + 7)].split()[1]
            self.blocks[unescape(self.names.get(reference, reference))] = (start, end)

    def reference(self, plain):
        """The name map's reference of a name, added where it has none."""
        if plain in self.ambiguous:
            fail(f"{plain} stands for two names in {self.path}")
        if plain in self.references:
            return self.references[plain]
        return self.add(plain)

    def add(self, plain):
        """A new reference, also for a new net named like an instance."""
        self.highest += 1
        reference = f"*{self.highest}"
        self.added.append(f"{reference} {spef_escape(plain)}")
        return reference

    def block(self, net):
        start, end = self.blocks[net]
        return self.text[start:end]


def wiring_centre(entry):
    """Centre of the box of a DEF net's routing points, in um."""
    routing = re.split(r"\+\s*ROUTED", entry, maxsplit=1)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routing[1]) if len(routing) == 2 else []
    if not points:
        return None
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    return (min(xs) + max(xs)) / 2000.0, (min(ys) + max(ys)) / 2000.0


class LocalCapacitance:
    """Sign-off's net capacitance over the fitted one, by net and by place.

    Wire in dense logic couples more than the block's average, and an ECO
    branch runs through the wiring around it, so each branch takes the
    median of this ratio over the start's nets around it.
    """

    def __init__(self, spef, rc, layouts, changed):
        totals = {unescape(spef.names.get(reference, reference)): float(value)
                  for reference, value in re.findall(r"^\*D_NET (\S+) (\S+)", spef.text, re.M)}
        self.own = {}
        self.bins = {}
        for net, (lengths, centre) in layouts.items():
            if net not in totals or centre is None or sum(lengths.values()) < 5.0:
                continue
            if any(layer not in rc["wire"] for layer in lengths):
                continue
            fitted = sum(rc["wire"][layer][1] * length for layer, length in lengths.items())
            ratio = totals[net] * spef.c_unit * 1000.0 / fitted
            self.own[net] = ratio
            if net in changed:
                continue
            key = (int(centre[0] // LOCAL_BIN_UM), int(centre[1] // LOCAL_BIN_UM))
            self.bins.setdefault(key, []).append((centre, ratio))

    def around(self, x0, y0, x1, y1):
        margin = LOCAL_MARGIN_UM
        for _ in range(8):
            box = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            ratios = []
            for bx in range(int(box[0] // LOCAL_BIN_UM), int(box[2] // LOCAL_BIN_UM) + 1):
                for by in range(int(box[1] // LOCAL_BIN_UM), int(box[3] // LOCAL_BIN_UM) + 1):
                    for (x, y), ratio in self.bins.get((bx, by), ()):
                        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                            ratios.append(ratio)
            if len(ratios) >= LOCAL_NETS:
                return statistics.median(ratios)
            margin *= 2
        fail(f"fewer than {LOCAL_NETS} start nets around ({x0:.1f}, {y0:.1f})")


def node_of(spef, instance, pin):
    if instance == "PIN":
        return pin
    return f"{spef.reference(instance)}:{pin}"


def conn_line(spef, change, master):
    direction = SPEF_DIRECTION[change.direction]
    if change.instance == "PIN":
        return f"*P {change.pin} {direction}"
    return f"*I {node_of(spef, change.instance, change.pin)} {direction} *D {master}"


class Tree:
    """Nodes, capacitors and resistors of one net in SPEF form."""

    def __init__(self, reference, first_node):
        self.reference = reference
        self.next_node = first_node
        self.resistors = []
        self.ground = {}

    def new_node(self):
        name = f"{self.reference}:{self.next_node}"
        self.next_node += 1
        return name

    def add_cap(self, node, value):
        self.ground[node] = self.ground.get(node, 0.0) + value

    def branch(self, start, end, pieces, via_ohms):
        """A wire from node start to node end, as (ohms, capacitance) pieces in series."""
        half = via_ohms / 2
        current = start
        if half > 0:
            node = self.new_node()
            self.resistors.append((current, node, half))
            current = node
        for ohms, capacitance in pieces:
            node = self.new_node()
            self.resistors.append((current, node, ohms))
            self.add_cap(current, capacitance / 2)
            self.add_cap(node, capacitance / 2)
            current = node
        self.resistors.append((current, end, half if half > 0 else 1e-3))


def wire_pieces(lengths, rc, file_scale):
    """Series pieces of at most SEGMENT_UM, each as (ohms, capacitance in file units)."""
    pieces = []
    for layer, length in lengths:
        if length <= 0:
            continue
        if layer not in rc["wire"]:
            fail(f"the RC table has no fit for {layer}")
        ohms_per_um, ff_per_um = rc["wire"][layer]
        count = max(1, math.ceil(length / SEGMENT_UM))
        for _ in range(count):
            step = length / count
            pieces.append((ohms_per_um * step, ff_per_um * step * file_scale))
    return pieces


def via_ohms(vias, rc):
    total = 0.0
    for cut, count in vias.items():
        if count <= 0:
            continue
        if cut not in rc["via"]:
            fail(f"the RC table has no fit for {cut}")
        total += rc["via"][cut] * count
    return total


def estimate_branch(dx, dy, detour):
    """Layer lengths and cuts of a branch before routing."""
    horizontal, vertical = dx * detour, dy * detour
    vias = {"Via1": 2}
    if horizontal > 0:
        vias["Via2"] = 2
    return [(HORIZONTAL, horizontal), (VERTICAL, vertical)], vias


def spanning_tree(driver, others):
    """Edges (parent, child) of a minimum spanning tree by Manhattan distance."""
    placed = [driver]
    left = list(others)
    edges = []
    while left:
        best = None
        for child in left:
            for parent in placed:
                distance = abs(child.x - parent.x) + abs(child.y - parent.y)
                if best is None or distance < best[0]:
                    best = (distance, parent, child)
        edges.append(best[1:])
        placed.append(best[2])
        left.remove(best[2])
    return edges


class Entry:
    """A *CAP or *RES line: its number, nodes and value, and its start text."""

    def __init__(self, number, nodes, value, text=None):
        self.number, self.nodes, self.value, self.text = number, nodes, value, text

    def line(self):
        if self.text is not None:
            return self.text
        return f"{self.number} {' '.join(self.nodes)} {self.value:.6g}"

    def change(self, nodes, value):
        if nodes != self.nodes or value != self.value:
            self.nodes, self.value, self.text = nodes, value, None


def parse_entry(spef, net, reference, lines):
    """Pins, capacitors and resistors of a start net's *D_NET."""
    if not lines[0].startswith("*D_NET") or lines[-1] != "*END":
        fail(f"the entry of {net} in {spef.path} does not parse")
    pins, caps, resistors = {}, [], []
    part = None
    for line in lines[1:-1]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            part = words[0]
        elif part == "*CONN" and words[0] == "*P":
            pins[("PIN", unescape(spef.names.get(words[1], words[1])))] = (words[1], line)
        elif part == "*CONN" and words[0] == "*I":
            instance, pin = words[1].rsplit(":", 1)
            pins[(unescape(spef.names.get(instance, instance)), pin)] = (words[1], line)
        elif part == "*CAP" and len(words) in (3, 4):
            caps.append(Entry(int(words[0]), words[1:-1], float(words[-1]), line))
        elif part == "*RES" and len(words) == 4:
            resistors.append(Entry(int(words[0]), words[1:-1], float(words[-1]), line))
        else:
            fail(f"{spef.path}: {net} has a line that does not parse: {line}")
    highest = 0
    pattern = re.compile(re.escape(reference) + r":(\d+)")
    for entry in caps + resistors:
        for node in entry.nodes:
            match = pattern.fullmatch(node)
            if match:
                highest = max(highest, int(match.group(1)))
    return pins, caps, resistors, highest


def build_net(spef, net, in_start, pins, masters, rc, detour, routed, start_wiring, local):
    """The changed net's *D_NET text and a line on what was done."""
    file_scale = 1e-3 / spef.c_unit
    kept = [change for change in pins.values() if not change.new and change.direction != "removed"]
    removed = [change for change in pins.values() if change.direction == "removed"]
    joined = [change for change in pins.values() if change.new]
    exists = net in spef.blocks
    reference = spef.reference(net) if in_start else spef.add(net)

    # start tree, with the nodes of pins that left renamed
    conn, caps, resistors = [], [], []
    start_cap = 0.0
    tree = Tree(reference, 1)
    if exists:
        lines = spef.block(net).rstrip("\n").split("\n")
        start_cap = float(lines[0].split()[2])
        start_pins, caps, resistors, highest = parse_entry(spef, net, reference, lines)
        for change in kept + removed:
            if change.key not in start_pins:
                fail(f"{change.where}: {pin_label(*change.key)} is not on net {net} in {spef.path}")
        for change in kept:
            direction = start_pins[change.key][1].split()[2]
            if direction != "B" and direction != SPEF_DIRECTION[change.direction]:
                fail(f"{change.where}: {pin_label(*change.key)} is {direction} on {net} in {spef.path}")
        for key in start_pins:
            if key not in pins:
                fail(f"pin {pin_label(*key)} of net {net} in {spef.path} is not in the table")
        tree.next_node = highest + 1
        renamed = {start_pins[change.key][0]: tree.new_node() for change in removed}
        for entry in caps + resistors:
            entry.change([renamed.get(node, node) for node in entry.nodes], entry.value)
        conn = [line for key, (_, line) in start_pins.items() if key in pins and pins[key].direction != "removed"]
    elif kept:
        # a start net without wiring has no entry
        conn = [conn_line(spef, change, masters.get(change.instance)) for change in kept]
    keep_tree = bool(kept)
    if not keep_tree:
        conn, caps, resistors, start_cap = [], [], [], 0.0

    # branches from the nearest kept pin, or a spanning tree from the driver
    if keep_tree:
        edges = [(min(kept, key=lambda old: abs(old.x - change.x) + abs(old.y - change.y)), change)
                 for change in joined]
    else:
        drivers = [change for change in joined if (change.instance == "PIN") == (change.direction == "in")]
        if len(drivers) != 1:
            fail(f"new net {net} has {len(drivers)} drivers")
        edges = spanning_tree(drivers[0], [change for change in joined if change is not drivers[0]])
    estimates = [estimate_branch(abs(child.x - parent.x), abs(child.y - parent.y), detour)
                 for parent, child in edges]

    # routed wire shared out by estimated length
    scale_c = scale_r = 1.0
    if routed is not None:
        start_lengths, start_vias = start_wiring if keep_tree else ({}, {})
        start_both = dict(start_lengths, **start_vias)
        added, lost = {}, {}
        for layer in set(routed) | set(start_both):
            if layer not in rc["wire"] and layer not in rc["via"]:
                fail(f"the RC table has no fit for {layer}, on which {net} is routed")
            difference = routed.get(layer, 0.0) - start_both.get(layer, 0.0)
            (added if difference > 0 else lost)[layer] = abs(difference)
        weights = [sum(length for _, length in lengths) for lengths, _ in estimates]
        shares = [weight / sum(weights) if sum(weights) > 0 else 1.0 / len(weights) for weight in weights]
        estimates = [([(layer, share * value) for layer, value in sorted(added.items()) if layer in rc["wire"]],
                      {layer: share * value for layer, value in added.items() if layer in rc["via"]})
                     for share in shares]

        # wire lost, and wire added where no branch can take it, go into the start tree
        own = local.own.get(net, 1.0)

        def wire_rc(layers):
            capacitance = sum(rc["wire"][layer][1] * value * file_scale * own for layer, value in layers.items()
                              if layer in rc["wire"])
            ohms = sum(rc["wire"][layer][0] * value for layer, value in layers.items() if layer in rc["wire"])
            return capacitance, ohms + via_ohms({layer: value for layer, value in layers.items()
                                                 if layer in rc["via"]}, rc)
        lost_c, lost_r = wire_rc(lost)
        added_c, added_r = wire_rc(added) if keep_tree and not edges else (0.0, 0.0)
        start_r = sum(entry.value for entry in resistors)
        if keep_tree and start_cap > 0:
            scale_c = max(0.0, start_cap - lost_c + added_c) / start_cap
        if keep_tree and start_r > 0:
            scale_r = max(0.0, start_r - lost_r + added_r) / start_r
        for entry in caps:
            entry.change(entry.nodes, entry.value * scale_c)
        for entry in resistors:
            entry.change(entry.nodes, entry.value * scale_r)

    branch_um = 0.0
    factors = []
    for (parent, child), (lengths, vias) in zip(edges, estimates):
        branch_um += sum(length for _, length in lengths)
        factors.append(local.around(min(parent.x, child.x), min(parent.y, child.y),
                                    max(parent.x, child.x), max(parent.y, child.y)))
        tree.branch(node_of(spef, parent.instance, parent.pin), node_of(spef, child.instance, child.pin),
                    wire_pieces(lengths, rc, file_scale * factors[-1]), via_ohms(vias, rc))

    # entry: start lines where unchanged, new ones numbered on
    conn += [conn_line(spef, change, masters.get(change.instance)) for change in joined]
    number = max([entry.number for entry in caps] + [0])
    for node, value in tree.ground.items():
        number += 1
        caps.append(Entry(number, [node], value))
    number = max([entry.number for entry in resistors] + [0])
    for first, second, value in tree.resistors:
        number += 1
        resistors.append(Entry(number, [first, second], value))
    total = start_cap * scale_c + sum(tree.ground.values())
    header = f"*D_NET {reference} {total:.6g}"
    if keep_tree and exists and total == start_cap:
        header = lines[0]
    text = [header, "*CONN"] + conn
    text += ["*CAP"] + [entry.line() for entry in caps] + ["*RES"] + [entry.line() for entry in resistors]
    text += ["*END", "", ""]

    if keep_tree:
        kind = "start tree kept" if exists else "start net without wiring"
    else:
        kind = "start tree dropped, no pin kept" if exists else "new net"
    scaled = f", start tree scaled by {scale_c:.3f} in C and {scale_r:.3f} in R" if (scale_c, scale_r) != (1.0, 1.0) else ""
    local_text = f" at {min(factors):.2f} to {max(factors):.2f} times the fit" if factors else ""
    note = (f"{net}: {kind}, {len(kept)} kept, {len(removed)} removed, {len(joined)} joined, "
            f"{branch_um:.1f} um of branch{local_text}, {start_cap * spef.c_unit * 1000:.2f} -> "
            f"{total * spef.c_unit * 1000:.2f} fF{scaled}")
    return "\n".join(text), exists, note


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = sys.argv[1:]
    options = {}
    while arguments and arguments[0] in ("--wires", "--rc"):
        if len(arguments) < 2:
            sys.exit(__doc__)
        options[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    if "--" not in arguments:
        sys.exit(__doc__)
    split = arguments.index("--")
    files, lef_paths = arguments[:split], arguments[split + 1:]
    if len(files) < 4 or len(files) % 2 or not lef_paths:
        sys.exit(__doc__)
    def_path, changes_path = files[:2]
    pairs = list(zip(files[2::2], files[3::2]))
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    corners, detour = read_rc(options.get("--rc", DEFAULT_TABLE))
    changes = read_changes(changes_path)
    routed = read_wires(options["--wires"], changes) if "--wires" in options else None
    def_text, def_entries, masters = check_start(changes, def_path, lef_paths)
    cuts = read_via_cuts(lef_paths, def_text)
    start_wiring = {net: net_wiring(def_entries[net], cuts) for net in changes if net in def_entries}
    layouts = {net: (net_wiring(entry, cuts)[0], wiring_centre(entry)) for net, entry in def_entries.items()
               if "NONDEFAULTRULE" not in entry}
    del def_text

    for spef_path, out_path in pairs:
        corner = os.path.basename(spef_path).rsplit(".", 1)[0]
        if corner not in corners:
            fail(f"the RC table has no corner {corner}")
        spef = Spef(spef_path)
        rc = corners[corner]
        if abs(spef.c_unit - rc["c_unit"]) > 1e-9:
            fail(f"{spef_path} has C_UNIT {spef.c_unit:g}, the RC table's {corner} {rc['c_unit']:g}")

        local = LocalCapacitance(spef, rc, layouts, changes)
        replaced = {}
        appended = []
        print(f"{TOOL}: {corner}, {len(changes)} changed nets")
        for net, pins in changes.items():
            text, exists, note = build_net(spef, net, net in def_entries, pins, masters, rc, detour,
                                           routed[net] if routed else None, start_wiring.get(net), local)
            if exists:
                replaced[spef.blocks[net][0]] = text
            else:
                appended.append(text)
            print(f"  {note}")

        # unchanged text, changed entries in place, new ones at the end
        with open(out_path + ".partial", "w") as out:
            out.write(spef.text[:spef.map_end])
            for line in spef.added:
                out.write(line + "\n")
            out.write(spef.text[spef.map_end:spef.starts[0]])
            for index, start in enumerate(spef.starts):
                end = spef.starts[index + 1] if index + 1 < len(spef.starts) else len(spef.text)
                out.write(replaced.get(start, spef.text[start:end]))
            for text in appended:
                out.write(text)

    # outputs only once every corner is made
    for _, out_path in pairs:
        os.replace(out_path + ".partial", out_path)
        print(f"{TOOL}: wrote {out_path}")


if __name__ == "__main__":
    main()
