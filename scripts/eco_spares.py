#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spares.py
# Patch cells mapped onto free spare cells
# ----------------------------------------------------------------------------
"""Maps a patch netlist, synthesized onto the spare cells' kinds, onto the
spare islands of a routed layout, for a change in metal alone.

The patch is one module. Its ports are joined to the start layout as the taps
file lists, one port a line:

    PORT  net    START_NET        the port is that start net
    PORT  sink   INST/PIN         the patch drives that pin, taken off its net
    PORT  sinks  START_NET        the patch drives every sink of that net
    PORT  clock  INST/PIN         a leaf net of the clock that reaches the pin
    PORT  reset  INST/PIN         a net of the reset tree that reaches the pin
    PORT  low    -                the spare's own tie, a constant 0 that stays
    -     scan   INST/PIN         registers join the scan chains of the pin's
                                  clock, and take SCE from its scan enable tree

Each patch cell goes onto a free spare of its kind (sg13g2_dfrbp_1 onto the
island's scan flop), so that the weighted wire length of the nets that it
joins is least. A net's weight is 1, plus 10 for each ns by which the
start's slack through its taps lies under 2.5 ns. A spare under Metal1, Metal2 or Via1 of a net with wiring
on Metal4 and above, which the route must leave as it is, costs 100 um for
each such net, since its pins can be shut in. A net's weight grows as the start's setup slack through the
taps on its paths falls (SLACK file: net and slack in ns, one a line).
Clock, reset and scan enable nets are chosen afterwards, nearest to each
register with room under the fanout limit, and each register goes into the
nearest link of a chain that keeps the chains balanced.

Usage: eco_spares.py NAME PATCH.v TAPS START.def SLACK OUT_DIR LEF...

A spare listed in OUT_DIR/spares_shut.txt, where an earlier route of the
change found one of its pins shut in, is not used.

OUT_DIR receives eco_spares.tcl (the edits), eco_metal_nets.txt (every net
whose pins change), eco_removed_pins.txt (each pin taken off a start net),
eco_pins.tsv (the changed nets' pins, for the parasitic estimate),
eco_spares_used.txt and eco_spares_summary.txt.
"""

import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import Netlist, read_directions  # noqa: E402

FANOUT_LIMIT = 8
SPARE_KIND = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
CLOCK_WEIGHT = 3.0
CROSSING_COST = 100.0
SLACK_REACH = 2.5
SLACK_WEIGHT = 10.0
REGISTER = re.compile(r"^sg13g2_s?dfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")


def fail(reason):
    print(f"FAIL eco_spares: {reason}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path, sizes, directions):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.cells = {}
        self.place = {}
        start = text.index("\nCOMPONENTS ")
        end = text.index("END COMPONENTS", start)
        for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\( (-?\d+) (-?\d+) \) (\w+)", text[start:end], re.M):
            name, master = match.group(1), match.group(2)
            width, height = sizes.get(master, (0.0, 0.0))
            x = int(match.group(3)) / self.units + width / 2
            y = int(match.group(4)) / self.units + height / 2
            self.cells[name] = master
            self.place[name] = (x, y)
        self.pins = defaultdict(dict)
        self.nets = {}
        self.driver = {}
        self.ports = {}
        start = text.index("\nPINS ")
        end = text.index("END PINS", start)
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+).*?\( (-?\d+) (-?\d+) \)", text[start:end], re.M | re.S):
            self.ports[match.group(1)] = (int(match.group(3)) / self.units, int(match.group(4)) / self.units)
        start = text.index("\nNETS ")
        end = text.index("END NETS", start)
        self.upper = set()
        self.blocking = []
        for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)([^;]*)", text[start:end], re.M):
            net = match.group(1)
            members = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            if re.search(r"\b(Metal4|Metal5|TopMetal\d|Via3\w*|Via4\w*|TopVia\d\w*)\b", match.group(3)):
                self.upper.add(net)
                self.lower_boxes(net, match.group(3))
            self.nets[net] = members
            for inst, pin in members:
                if inst == "PIN":
                    continue
                self.pins[inst][pin] = net
                if directions.get(self.cells.get(inst), {}).get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.directions = directions

    def lower_boxes(self, net, routing):
        """Boxes of a net's Metal1 and Metal2 wires and Via1, in um."""
        for element in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", routing)[1:]:
            words = element.split()
            via = not element.rstrip().endswith(")") and "RECT" not in element
            if not (words[0] in ("Metal1", "Metal2") or (via and words[-1].startswith("Via1"))):
                continue
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", element.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            xs = [p[0] / self.units for p in points]
            ys = [p[1] / self.units for p in points]
            self.blocking.append((min(xs) - 0.15, min(ys) - 0.15, max(xs) + 0.15, max(ys) + 0.15, net))

    def point(self, inst, pin=None):
        if inst == "PIN":
            return self.ports[pin]
        return self.place[inst]

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if (inst, pin) != self.driver.get(net)]


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# ----------------------------------------------------------------------------
# Trees and chains of the start
# ----------------------------------------------------------------------------

def tree_root(layout, net, through_gates=True):
    """The net at the top of the buffer tree above NET, and above its clock
    gates if asked."""
    seen = set()
    while net in layout.driver and net not in seen:
        seen.add(net)
        inst, pin = layout.driver[net]
        master = layout.cells[inst]
        if BUFFER.match(master) or ("lgcp" in master and through_gates):
            source = "CLK" if "lgcp" in master else "A"
            above = layout.pins[inst].get(source)
            if above is None:
                break
            net = above
            continue
        break
    return net


def tree_nets(layout, root, through_gates):
    """Every net of the tree below ROOT, through buffers, inverters and, if
    asked, clock gates."""
    nets = []
    stack = [root]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append(net)
        for inst, pin in layout.sinks(net):
            if inst == "PIN":
                continue
            master = layout.cells[inst]
            gate = "lgcp" in master and pin == "CLK"
            if (BUFFER.match(master) and pin == "A") or (through_gates and gate):
                output = "GCLK" if gate else ("Y" if "inv" in master else "X")
                below = layout.pins[inst].get(output)
                if below:
                    stack.append(below)
    return nets


def chains(layout):
    """Scan chains as lists of registers, each from its SCD, through the
    buffers and delay cells of a link. DIRECT holds the registers whose SCD
    is the Q net of the one before."""
    after = {}
    direct = set()
    registers = [inst for inst, master in layout.cells.items() if REGISTER.match(master)]
    starts = []
    for inst in registers:
        net = layout.pins[inst].get("SCD")
        if net is None or net.startswith("spare_"):
            continue
        source = layout.driver.get(net)
        inverted = False
        while source and BUFFER.match(layout.cells[source[0]]):
            inverted ^= "inv" in layout.cells[source[0]]
            source = layout.driver.get(layout.pins[source[0]].get("A"))
        if source and REGISTER.match(layout.cells[source[0]]) and source[1] == "Q" and not inverted:
            after[source[0]] = inst
            if layout.driver.get(net) == source:
                direct.add(inst)
        else:
            starts.append(inst)
    result = []
    for first in starts:
        chain = [first]
        while chain[-1] in after:
            chain.append(after[chain[-1]])
        result.append(chain)
    return result, direct


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    name, patch_path, taps_path, def_path, slack_path, out_dir = sys.argv[1:7]
    lefs = sys.argv[7:]
    directions = read_directions(lefs)
    sizes = read_sizes(lefs)
    layout = Layout(def_path, sizes, directions)
    patch = Netlist(patch_path, directions)
    label = f"eco_{name}"

    slack = {}
    for line in open(slack_path):
        words = line.split()
        if len(words) == 2 and not line.startswith("#"):
            slack[words[0]] = float(words[1])

    # taps
    taps = {}
    scan_pin = None
    for line in open(taps_path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3:
            fail(f"taps line not PORT KIND OBJECT: {line}")
        port, kind, target = words
        if kind == "scan":
            scan_pin = target.rsplit("/", 1)
            continue
        if kind not in ("net", "sink", "sinks", "clock", "reset", "low"):
            fail(f"unknown tap kind {kind}")
        if kind in ("net", "sinks") and target not in layout.nets:
            fail(f"start net {target} of {port} is not in the layout")
        if kind in ("sink", "clock", "reset"):
            inst, pin = target.rsplit("/", 1)
            if pin not in layout.pins.get(inst, {}):
                fail(f"start pin {target} of {port} is not in the layout")
        taps[port] = (kind, target)
    for port in sorted(patch.inputs | patch.outputs):
        if port not in taps:
            fail(f"patch port {port} has no tap")

    # spares by kind
    shut = set()
    try:
        shut = {line.strip() for line in open(f"{out_dir}/spares_shut.txt") if line.strip()}
    except FileNotFoundError:
        pass
    free = defaultdict(list)
    for inst, master in layout.cells.items():
        match = re.match(r"spare_(\d+)_", inst)
        if match and inst not in shut:
            free[master].append(inst)
    # Spares under Metal1, Metal2 or Via1 of nets that the route must leave
    # as they are can have their pins shut in, so each such net counts
    # against the spare.
    spare_names = {inst for kind in free.values() for inst in kind}
    crossings = defaultdict(int)
    grid = defaultdict(list)
    for box in layout.blocking:
        for gx in range(int(box[0] // 20), int(box[2] // 20) + 1):
            for gy in range(int(box[1] // 20), int(box[3] // 20) + 1):
                grid[(gx, gy)].append(box)
    for inst in spare_names:
        width, height = sizes[layout.cells[inst]]
        x, y = layout.place[inst]
        x0, y0, x1, y1 = x - width / 2, y - height / 2, x + width / 2, y + height / 2
        nets = set()
        for gx in range(int(x0 // 20), int(x1 // 20) + 1):
            for gy in range(int(y0 // 20), int(y1 // 20) + 1):
                for box in grid.get((gx, gy), []):
                    if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                        nets.add(box[4])
        crossings[inst] = len(nets)

    cells = sorted(patch.cells)
    for cell in cells:
        kind = SPARE_KIND.get(patch.cells[cell], patch.cells[cell])
        if not free.get(kind):
            fail(f"no spare of kind {kind} for {cell}")

    # Fixed points and weights of each patch net
    def start_net(port):
        kind, target = taps[port]
        if kind in ("net", "sinks"):
            return target
        if kind == "sink":
            inst, pin = target.rsplit("/", 1)
            return layout.pins[inst][pin]
        return None

    patch_nets = defaultdict(list)
    for cell in cells:
        for pin, net in patch.pins[cell].items():
            patch_nets[net].append((cell, pin))
    fixed = {}
    tap_slack = {}
    for net in patch_nets:
        points = []
        if net in taps:
            kind, target = taps[net]
            if kind == "net":
                points = [layout.point(i, p) for i, p in layout.nets[target]]
            elif kind == "sink":
                points = [layout.point(*target.rsplit("/", 1))]
            elif kind == "sinks":
                points = [layout.point(i, p) for i, p in layout.sinks(target)]
            source = start_net(net)
            if source is not None:
                if source not in slack:
                    fail(f"no start slack for {source}")
                tap_slack[net] = slack[source]
        fixed[net] = points

    # A net's slack is the least of the taps that it reaches through the
    # patch's gates, forward and back.
    def reach(net, forward):
        result = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in result:
                continue
            result.add(current)
            for cell, pin in patch_nets[current]:
                if REGISTER.match(patch.cells[cell]):
                    continue
                output = directions[patch.cells[cell]][pin] == "OUTPUT"
                for other_pin, other in patch.pins[cell].items():
                    other_output = directions[patch.cells[cell]][other_pin] == "OUTPUT"
                    if forward and not output and other_output:
                        stack.append(other)
                    if not forward and output and not other_output:
                        stack.append(other)
        return result

    weight = {}
    for net in patch_nets:
        reached = reach(net, True) | reach(net, False)
        least = min([tap_slack[n] for n in reached if n in tap_slack] or [7.0])
        weight[net] = 1.0 + SLACK_WEIGHT * max(0.0, SLACK_REACH - least)

    clock_ports = [p for p, (k, _) in taps.items() if k == "clock"]
    clock_leaves = {}
    for port in clock_ports:
        inst, pin = taps[port][1].rsplit("/", 1)
        leaf = layout.pins[inst][pin]
        root = tree_root(layout, leaf, through_gates=False)
        leaves = [n for n in tree_nets(layout, root, False)
                  if any(layout.cells.get(i, "").startswith("sg13g2_sdf") and p == "CLK" for i, p in layout.nets[n])]
        clock_leaves[port] = leaves

    def cost(assign):
        total = 0.0
        for net, members in patch_nets.items():
            if net in clock_ports or taps.get(net, ("",))[0] == "low":
                continue
            points = list(fixed[net])
            mine = [layout.place[assign[cell]] for cell, _ in members]
            if taps.get(net, ("",))[0] == "net" and points:
                centre = (sum(p[0] for p in mine) / len(mine), sum(p[1] for p in mine) / len(mine))
                points = [min(points, key=lambda p: distance(p, centre))]
            total += weight[net] * hpwl(points + mine)
        for port in clock_ports:
            for cell, _ in patch_nets[port]:
                here = layout.place[assign[cell]]
                total += CLOCK_WEIGHT * min(distance(here, layout.place[layout.driver[n][0]])
                                            for n in clock_leaves[port])
        for cell in cells:
            total += CROSSING_COST * crossings[assign[cell]]
        return total

    # Greedy start from the centre of each cell's fixed points, then moves
    # and swaps while the cost falls.
    assign = {}
    used = set()
    for cell in sorted(cells, key=lambda c: -sum(len(fixed[n]) for n in patch.pins[c].values())):
        kind = SPARE_KIND.get(patch.cells[cell], patch.cells[cell])
        points = [p for n in patch.pins[cell].values() for p in fixed.get(n, [])]
        if not points:
            points = list(layout.place.values())
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choice = min((s for s in free[kind] if s not in used), key=lambda s: distance(layout.place[s], centre))
        assign[cell] = choice
        used.add(choice)
    best = cost(assign)
    improved = True
    rounds = 0
    while improved and rounds < 50:
        improved = False
        rounds += 1
        for cell in cells:
            kind = SPARE_KIND.get(patch.cells[cell], patch.cells[cell])
            here = layout.place[assign[cell]]
            candidates = sorted(free[kind], key=lambda s: distance(layout.place[s], here))[:40]
            for spare in candidates:
                if spare == assign[cell]:
                    continue
                other = next((c for c in cells if assign[c] == spare), None)
                trial = dict(assign)
                trial[cell] = spare
                if other:
                    trial[other] = assign[cell]
                value = cost(trial)
                if value < best - 1e-6:
                    assign, best = trial, value
                    improved = True

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    edits = []
    changed = set()
    pins_of = defaultdict(dict)   # net -> (inst, pin) -> new flag
    removed = defaultdict(set)

    def join(inst, pin, net):
        old = layout.pins[inst].get(pin)
        if old == net:
            return
        if old is not None:
            changed.add(old)
            removed[old].add((inst, pin))
        edits.append(f"eco_join {{{inst}}} {pin} {{{net}}}")
        changed.add(net)
        pins_of[net][(inst, pin)] = 1

    def patch_net_name(net):
        if net in taps:
            kind, target = taps[net]
            if kind == "net":
                return target
        return f"{label}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    created = set()
    for net in sorted(patch_nets):
        if net in clock_ports or taps.get(net, ("",))[0] in ("reset", "low"):
            continue
        target = patch_net_name(net)
        if target not in layout.nets and target not in created:
            edits.append(f"eco_new_net {{{target}}}")
            created.add(target)

    registers = [c for c in cells if REGISTER.match(patch.cells[c])]

    # clock leaves with room, nearest first
    load = {n: len(layout.sinks(n)) for n in layout.nets}
    clock_of = {}
    for port in clock_ports:
        for cell, _ in patch_nets[port]:
            here = layout.place[assign[cell]]
            room = [n for n in clock_leaves[port] if load[n] < FANOUT_LIMIT]
            if not room:
                fail(f"no leaf of {port} with room under the fanout limit")
            leaf = min(room, key=lambda n: distance(here, layout.place[layout.driver[n][0]]))
            load[leaf] += 1
            clock_of[cell] = leaf

    reset_of = {}
    for port, (kind, target) in taps.items():
        if kind != "reset":
            continue
        inst, pin = target.rsplit("/", 1)
        root = tree_root(layout, layout.pins[inst][pin])
        tree = [n for n in tree_nets(layout, root, False) if any(p == "RESET_B" for _, p in layout.nets[n])]
        for cell, _ in patch_nets[port]:
            here = layout.place[assign[cell]]
            room = [n for n in tree if load[n] < FANOUT_LIMIT and n in layout.driver]
            if not room:
                fail(f"no reset tree net with room for {cell}")
            room = [n for n in room if n not in layout.upper] or room
            net = min(room, key=lambda n: distance(here, layout.place[layout.driver[n][0]]))
            load[net] += 1
            reset_of[cell] = net

    # scan enable and chain links
    scan_of = {}
    link_of = {}
    if registers:
        if scan_pin is None:
            fail("the patch has registers and the taps give no scan reference")
        inst, pin = scan_pin
        enable_root = tree_root(layout, layout.pins[inst]["SCE"])
        enable_tree = [n for n in tree_nets(layout, enable_root, False) if any(p == "SCE" for _, p in layout.nets[n])]
        domain_root = tree_root(layout, layout.pins[inst]["CLK"])
        domain = set(tree_nets(layout, domain_root, True))
        found, direct = chains(layout)
        all_chains = [c for c in found if layout.pins[c[0]].get("CLK") in domain]
        lengths = {index: len(chain) for index, chain in enumerate(all_chains)}
        for cell in registers:
            here = layout.place[assign[cell]]
            room = [n for n in enable_tree if load[n] < FANOUT_LIMIT and n in layout.driver]
            if not room:
                fail(f"no scan enable net with room for {cell}")
            room = [n for n in room if n not in layout.upper] or room
            net = min(room, key=lambda n: distance(here, layout.place[layout.driver[n][0]]))
            load[net] += 1
            scan_of[cell] = net
            shortest = min(lengths.values())
            options = []
            for index, chain in enumerate(all_chains):
                if lengths[index] + 1 - shortest > 2 and lengths[index] > shortest:
                    continue
                for before, after in zip(chain, chain[1:]):
                    if after not in direct or any(after == a or before == b for a, b in link_of.values()):
                        continue
                    d = distance(here, layout.place[before]) + distance(here, layout.place[after])
                    if layout.pins[before]["Q"] in layout.upper:
                        d += 10000.0
                    options.append((d, index, before, after))
            if not options:
                fail(f"no chain link for {cell}")
            d, index, before, after = min(options)
            lengths[index] += 1
            link_of[cell] = (after, before)
        summary_chains = sorted(lengths.values())
    else:
        summary_chains = []

    # cells and their pins
    for cell in cells:
        spare = assign[cell]
        for pin, net in sorted(patch.pins[cell].items()):
            if net in clock_ports:
                join(spare, pin, clock_of[cell])
            elif taps.get(net, ("",))[0] == "reset":
                join(spare, pin, reset_of[cell])
            elif taps.get(net, ("",))[0] == "low":
                if not layout.pins[spare].get(pin, "").startswith("spare_"):
                    fail(f"{spare}/{pin} is not on its tie net")
            elif directions[patch.cells[cell]][pin] == "OUTPUT":
                join(spare, pin, patch_net_name(net))
            else:
                join(spare, pin, patch_net_name(net))
        if cell in registers:
            after, before = link_of[cell]
            join(spare, "SCE", scan_of[cell])
            join(spare, "SCD", layout.pins[before]["Q"])
            q_net = patch_net_name(patch.pins[cell]["Q"])
            join(after, "SCD", q_net)

    # sinks taken off their start nets
    for port, (kind, target) in taps.items():
        if kind == "sink":
            inst, pin = target.rsplit("/", 1)
            join(inst, pin, patch_net_name(port))
        elif kind == "sinks":
            for inst, pin in layout.sinks(target):
                join(inst, pin, patch_net_name(port))

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    with open(f"{out_dir}/eco_spares.tcl", "w") as out:
        out.write(f"# Generated by scripts/eco_spares.py from {patch_path} and {taps_path}\n\n")
        for line in edits:
            out.write(line + "\n")
    with open(f"{out_dir}/eco_metal_nets.txt", "w") as out:
        for net in sorted(changed):
            out.write(net + "\n")
    with open(f"{out_dir}/eco_pins.tsv", "w") as out:
        out.write("net\tinstance\tpin\tdirection\tx_um\ty_um\tnew\n")
        for net in sorted(changed):
            members = {m: 0 for m in layout.nets.get(net, []) if m not in removed[net]}
            members.update(pins_of[net])
            for (inst, pin), new in sorted(members.items()):
                master = layout.cells.get(inst)
                direction = "out" if master and directions[master].get(pin) == "OUTPUT" else "in"
                if inst == "PIN":
                    direction = "in" if net in layout.driver else "out"
                x, y = layout.point(inst, pin)
                out.write(f"{net}\t{inst}\t{pin}\t{direction}\t{x:.3f}\t{y:.3f}\t{new}\n")
            for inst, pin in sorted(removed[net]):
                x, y = layout.point(inst, pin)
                out.write(f"{net}\t{inst}\t{pin}\tremoved\t{x:.3f}\t{y:.3f}\t0\n")
    with open(f"{out_dir}/eco_removed_pins.txt", "w") as out:
        for net in sorted(removed):
            for inst, pin in sorted(removed[net]):
                out.write(f"{net} {inst} {pin}\n")
    with open(f"{out_dir}/eco_spares_used.txt", "w") as out:
        for cell in cells:
            x, y = layout.place[assign[cell]]
            out.write(f"{assign[cell]:28s} {layout.cells[assign[cell]]:18s} {x:9.2f} {y:9.2f}  {cell}\n")
    islands = sorted({int(re.match(r"spare_(\d+)_", s).group(1)) for s in assign.values()})
    with open(f"{out_dir}/eco_spares_summary.txt", "w") as out:
        out.write(f"patch cells      {len(cells)} ({len(registers)} registers)\n")
        out.write(f"spares shut in   {len(shut)}: {' '.join(sorted(shut))}\n")
        out.write(f"islands used     {len(islands)}: {' '.join(map(str, islands))}\n")
        out.write(f"weighted length  {best:.1f} um after {rounds} rounds, spares under held wiring "
                  f"{sum(1 for c in cells if crossings[assign[c]])}\n")
        out.write(f"nets changed     {len(changed)}\n")
        for cell in registers:
            after, before = link_of[cell]
            out.write(f"register {cell} on {assign[cell]}: clock {clock_of.get(cell)}, reset {reset_of.get(cell)}, "
                      f"scan enable {scan_of[cell]}, chain link {before} -> {after}\n")
        out.write(f"chain lengths    {' '.join(map(str, summary_chains))}\n")
        for net in sorted(weight):
            out.write(f"net weight       {net} {weight[net]:.2f}\n")
    print(open(f"{out_dir}/eco_spares_summary.txt").read(), end="")


if __name__ == "__main__":
    main()
