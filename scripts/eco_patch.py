#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py
# Functional patch from two synthesized netlists
# ----------------------------------------------------------------------------
"""Compares the netlist that a layout was built from with the netlist of the
changed RTL and writes the difference as a Tcl patch for the layout database.

Every register, clock gate and macro input and every output port of the new
netlist is compared with its namesake in the start netlist by the structure of
its fan-in cone, up to registers, ports and ties. A sink whose cone differs,
or that is new, is changed. Its net is rebuilt from the new netlist, down to
the first nets whose structure the start netlist already has, which the patch
takes from the layout. Registers that only the start netlist has are removed.
Each start net that the patch takes is found in the start layout, by its
driver, its name or a register that it reaches, and proved there equal to the
new net. One that the layout no longer holds, or whose function the layout's
repairs changed (an inverter put in front of a named gate, say), is built
again like a new one.

CONES lists the registers and output ports that the change alters, one a
line, with * as the only wildcard. New registers need no entry.

Where no net of the start netlist has a new net's structure, one with the
same values under random patterns stands in for it, if those values are
neither nearly all 0 nor nearly all 1. The equivalence check of the patched
layout against the new RTL then proves each such choice.

New gates are named after the change, NAME.

Usage: eco_patch.py NAME START.v START.def NEW.v CONES LIBERTY PATCH.tcl SUMMARY.txt LEF...
"""

import hashlib
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_\w*(df|lgcp|dl)\w*|RM_\w+)$")
TIE = re.compile(r"^sg13g2_tie")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = "sg13g2_inv_1"
TREE_PINS = {"CLK", "RESET_B"}


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.sinks = defaultdict(list)
        self.directions = directions
        self.read(path)
        for name, cell in self.cells.items():
            if cell not in directions:
                sys.exit(f"FAIL eco_patch: no LEF macro for {cell} ({name})")
            for pin, net in self.pins[name].items():
                direction = directions[cell].get(pin)
                if direction is None:
                    sys.exit(f"FAIL eco_patch: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"FAIL eco_patch: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def rename(self, mapping):
        """Renames cells, as synthesis names one register two ways."""
        for old_name, new_name in mapping.items():
            self.cells[new_name] = self.cells.pop(old_name)
            self.pins[new_name] = self.pins.pop(old_name)
        for net, (name, pin) in list(self.driver.items()):
            if name in mapping:
                self.driver[net] = (mapping[name], pin)
        for net, sinks in self.sinks.items():
            self.sinks[net] = [(mapping.get(name, name), pin) for name, pin in sinks]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in split_statements(text):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], statement)
                continue
            if words[0] in ("module", "wire", "endmodule", "inout", "assign"):
                if words[0] == "assign":
                    sys.exit(f"FAIL eco_patch: assign statement in {path}: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"FAIL eco_patch: unread statement in {path}: {statement[:80]}")
            cell, name, body = match.groups()
            name = unescape(name)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
                if value.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^,\s{}]+", value)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(net.strip())
                else:
                    pins[pin] = unescape(value.strip())
            self.cells[name] = cell
            self.pins[name] = pins

    def declare(self, kind, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [unescape(word.strip()) for word in match.group(5).split(",") if word.strip()]
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)


def split_statements(text):
    statement = []
    for line in text.splitlines():
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement).strip()[:-1]
            statement = []


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Layout(Netlist):
    """Connectivity of a DEF as a netlist. A net on an input port takes the
    port's name, as in a Verilog netlist."""

    def __init__(self, path, directions, inputs):
        self.port_inputs = inputs
        super().__init__(path, directions)

    def read(self, path):
        section = None
        statement = None
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    name = words[1].replace("\\", "")
                    self.cells[name] = words[2]
                    self.pins[name] = {}
                elif section == "NETS":
                    if words[0] == "-":
                        statement = [line]
                    elif statement is not None:
                        statement.append(line)
                    if statement is not None and ("+" in words or ";" in words):
                        self.connect(" ".join(statement))
                        statement = None
        if not self.cells or not self.pins:
            sys.exit(f"FAIL eco_patch: no components or nets in {path}")

    def connect(self, text):
        text = text.split(" + ")[0].split(";")[0].replace("\\", "")
        name = text.split()[1]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        for instance, pin in pairs:
            if instance == "PIN" and pin in self.port_inputs:
                name = pin
        for instance, pin in pairs:
            if instance == "PIN":
                (self.inputs if pin in self.port_inputs else self.outputs).add(pin)
            elif instance in self.pins:
                self.pins[instance][pin] = name


def parse_function(text):
    """Liberty function text as a tree of ('not', x), ('and', ...), ('or', ...),
    ('xor', a, b), pin names and constants."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek() == "+":
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def xor_term():
        left = product()
        while peek() == "^":
            take()
            left = ("xor", left, product())
        return left

    def product():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and",) + tuple(factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            return inner
        return token

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def python_text(tree):
    if isinstance(tree, str):
        return {"0": "0", "1": "MASK"}.get(tree, tree)
    operator = tree[0]
    if operator == "not":
        return f"(~{python_text(tree[1])})"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
    return "(" + joiner.join(python_text(part) for part in tree[1:]) + ")"


def smt_text(tree, names):
    if isinstance(tree, str):
        return {"0": "false", "1": "true"}.get(tree, names.get(tree, tree))
    operator = tree[0]
    return "(" + operator + " " + " ".join(smt_text(part, names) for part in tree[1:]) + ")"


def read_functions(liberty):
    """Output pin functions of combinational cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"\bIQN?\b", text):
                continue
            tree = parse_function(text)
            functions.setdefault(cell, {})[pin] = (tree, compile(python_text(tree), cell, "eval"))
    return functions


class Simulation:
    """Values of every net under the same random patterns in both netlists:
    registers, ports and macro outputs take values by their names."""

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.memo = {}

    def leaf(self, key):
        seed = int(hashlib.sha256(repr(key).encode()).hexdigest()[:16], 16)
        generator = random.Random(seed)
        return generator.getrandbits(self.patterns)

    def of(self, net):
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in netlist.inputs:
                self.memo[current] = self.leaf(("port", current))
                stack.pop()
                continue
            if current not in netlist.driver:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell = netlist.cells[name]
            if SEQUENTIAL.match(cell):
                if pin == "Q_N":
                    self.memo[current] = ~self.leaf(("register", name, "Q")) & self.mask
                else:
                    self.memo[current] = self.leaf(("register", name, pin))
                stack.pop()
                continue
            if cell.startswith("sg13g2_tiehi"):
                self.memo[current] = self.mask
                stack.pop()
                continue
            if cell.startswith("sg13g2_tielo"):
                self.memo[current] = 0
                stack.pop()
                continue
            inputs = {p: n for p, n in netlist.pins[name].items() if netlist.directions[cell][p] != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                sys.exit(f"FAIL eco_patch: no function for {cell}/{pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            values["MASK"] = self.mask
            self.memo[current] = eval(function[1], {}, values) & self.mask
            stack.pop()
        return self.memo[net]


def cone_smt(netlist, functions, net, prefix, lines, done):
    """SMT definitions of a net's cone; leaves are named by register or port."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in done:
            stack.pop()
            continue
        symbol = f"{prefix}{len(done)}"
        if current in netlist.inputs:
            done[current] = leaf_symbol(("port", current), lines)
            stack.pop()
            continue
        if current not in netlist.driver:
            done[current] = "false"
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        cell = netlist.cells[name]
        if SEQUENTIAL.match(cell):
            if pin == "Q_N":
                done[current] = "(not " + leaf_symbol(("register", name, "Q"), lines) + ")"
            else:
                done[current] = leaf_symbol(("register", name, pin), lines)
            stack.pop()
            continue
        inputs = {p: n for p, n in netlist.pins[name].items() if netlist.directions[cell][p] != "OUTPUT"}
        pending = [n for n in inputs.values() if n not in done]
        if pending:
            stack.extend(pending)
            continue
        tree = functions[cell][pin][0]
        names = {p: done[n] for p, n in inputs.items()}
        lines.append(f"(define-fun {symbol} () Bool {smt_text(tree, names)})")
        done[current] = symbol
        stack.pop()
    return done[net]


def leaf_symbol(key, lines):
    symbol = "leaf_" + hashlib.sha256(repr(key).encode()).hexdigest()[:16]
    declaration = f"(declare-const {symbol} Bool)"
    if declaration not in LEAVES:
        LEAVES.add(declaration)
        lines.insert(0, declaration)
    return symbol


LEAVES = set()


def proved_equal(new, new_net, start, start_net, functions):
    """True when z3 proves the two nets equal for every leaf value."""
    LEAVES.clear()
    lines = []
    a = cone_smt(new, functions, new_net, "n", lines, {})
    b = cone_smt(start, functions, start_net, "s", lines, {})
    lines.append(f"(assert (not (= {a} {b})))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
    verdict = result.stdout.strip().splitlines()[-1:] or [""]
    if verdict[0] not in ("sat", "unsat"):
        sys.exit(f"FAIL eco_patch: z3 gave no verdict on {new_net} against {start_net}: {result.stdout} {result.stderr}")
    return verdict[0] == "unsat"


class Signatures:
    """Structure of each net's fan-in cone, interned as integers."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, pending = self.key(current)
            if pending:
                stack.extend(pending)
                continue
            if key[0] == "alias":
                self.memo[current] = self.memo[key[1]]
            else:
                self.memo[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.memo[net]

    def key(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net), []
        if net not in netlist.driver:
            return ("undriven", net), []
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if SEQUENTIAL.match(cell):
            return ("register", name, pin), []
        if TIE.match(cell):
            return ("tie", cell, pin), []
        inputs = sorted((p, n) for p, n in netlist.pins[name].items() if netlist.directions[cell][p] != "OUTPUT")
        pending = [n for _, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        if BUFFER.match(cell):
            return ("alias", inputs[0][1]), []
        function = re.sub(r"_\d+$", "", cell)
        return ("gate", function, pin, tuple((p, self.memo[n]) for p, n in inputs)), []


def sink_pins(netlist):
    """Register, clock gate and macro inputs, and output ports."""
    for name, cell in netlist.cells.items():
        if not SEQUENTIAL.match(cell):
            continue
        for pin, net in netlist.pins[name].items():
            if netlist.directions[cell][pin] != "OUTPUT":
                yield (name, pin), net
    for port in netlist.outputs:
        yield ("port", port), port


def main():
    if len(sys.argv) < 10:
        sys.exit(__doc__)
    change, start_path, layout_path, new_path, cones_path, liberty, patch_path, summary_path = sys.argv[1:9]
    directions = read_directions(sys.argv[9:])
    functions = read_functions(liberty)
    start = Netlist(start_path, directions)
    new = Netlist(new_path, directions)
    new_cells = len(new.cells)
    layout = Layout(layout_path, directions, start.inputs)

    # A register's name ends in a suffix of its inferred kind, which can
    # differ between two syntheses; registers pair by the name before it.
    def base(name):
        return re.sub(r"\$.*$", "", name)

    start_registers = {base(n): n for n, c in start.cells.items() if SEQUENTIAL.match(c)}
    mapping = {}
    for name, cell in new.cells.items():
        if SEQUENTIAL.match(cell) and name not in start.cells and base(name) in start_registers:
            if start.cells[start_registers[base(name)]] == cell:
                mapping[name] = start_registers[base(name)]
    new.rename(mapping)

    table = {}
    start_sig = Signatures(start, table)
    new_sig = Signatures(new, table)

    # A start net is found in the layout by its driver, by its name, or
    # else on the pin of a register that it reaches, since the layout's
    # repair can rebuild a driver under another name.
    def register_sink(net):
        for name, pin in start.sinks.get(net, []):
            if SEQUENTIAL.match(start.cells[name]):
                return name, pin
        return "", ""

    def layout_net(net):
        """The layout's net that the patch's Tcl finds for a start net."""
        if net in start.inputs:
            return net if net in layout.inputs else None
        name, pin = start.driver[net]
        if name in layout.cells:
            return layout.pins[name].get(pin)
        if net in layout.driver or net in layout.sinks:
            return net
        name, pin = register_sink(net)
        return layout.pins[name].get(pin) if name in layout.cells else None

    def in_layout(net):
        return layout_net(net) is not None

    held = {}

    def holds(start_net, new_net):
        """True when the layout's net for a start net is proved equal to a
        new net."""
        if (start_net, new_net) not in held:
            found = layout_net(start_net)
            held[(start_net, new_net)] = found is not None and proved_equal(layout, found, new, new_net, functions)
        return held[(start_net, new_net)]

    lost = set()

    # nets of the start netlist by structure, those that the layout holds
    # first
    start_by_sig = {}
    for net in sorted(start.inputs) + list(start.driver):
        if net in start.driver and BUFFER.match(start.cells[start.driver[net][0]]):
            continue
        signature = start_sig.of(net)
        if signature not in start_by_sig or not in_layout(start_by_sig[signature]) and in_layout(net):
            start_by_sig[signature] = net

    # Changed sinks: the listed registers and ports, and every new register.
    # Other sinks whose structure differs are counted only, since synthesis
    # of the whole design reshapes logic that the change does not touch.
    patterns = [line.split("#")[0].strip() for line in open(cones_path)]
    patterns = [pattern for pattern in patterns if pattern]
    used = set()

    def listed(name):
        for pattern in patterns:
            if re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name):
                used.add(pattern)
                return True
        return False

    changed = []
    unlisted = Counter()
    for (name, pin), net in sorted(sink_pins(new)):
        if name == "port":
            same = pin in start.outputs and start_sig.of(pin) == new_sig.of(net)
        elif name in start.cells and start.cells[name] == new.cells[name]:
            old_net = start.pins[name].get(pin)
            same = old_net is not None and start_sig.of(old_net) == new_sig.of(net)
        else:
            same = False
        if same:
            continue
        target = pin if name == "port" else name
        if name not in start.cells and name != "port" or listed(target):
            changed.append(((name, pin), net))
        else:
            unlisted[target.split(".")[0]] += 1
    for pattern in patterns:
        if pattern not in used:
            sys.exit(f"FAIL eco_patch: {pattern} names no changed register or port")

    new_registers = sorted(n for n, c in new.cells.items() if SEQUENTIAL.match(c) and n not in start.cells)
    removed_registers = sorted(n for n, c in start.cells.items() if SEQUENTIAL.match(c) and n not in new.cells)
    for name in new_registers + removed_registers:
        if re.match(r"^RM_", new.cells.get(name, start.cells.get(name, ""))):
            sys.exit(f"FAIL eco_patch: macro {name} added or removed")

    # Start nets by their values under random patterns. Rare values are
    # searched only in the old cones of the changed sinks, since many nets
    # share them.
    patterns = 4096
    start_values = Simulation(start, functions, patterns)
    new_values = Simulation(new, functions, patterns)

    def rare(value):
        ones = bin(value).count("1")
        return ones < patterns // 64 or ones > patterns - patterns // 64

    start_by_value = {}
    for net in sorted(start.inputs) + list(start.driver):
        if net in start.driver and BUFFER.match(start.cells[start.driver[net][0]]):
            continue
        value = start_values.of(net)
        if not rare(value):
            start_by_value.setdefault(value, []).append(net)

    old_cone_by_value = {}
    for (name, pin), net in changed:
        old_net = start.pins.get(name, {}).get(pin) if name != "port" else None
        if old_net is None:
            continue
        level = [old_net]
        seen = set()
        depth = 0
        while level:
            following = []
            for current in level:
                if current in seen or current not in start.driver:
                    continue
                seen.add(current)
                driver, _ = start.driver[current]
                cell = start.cells[driver]
                if SEQUENTIAL.match(cell):
                    continue
                if not BUFFER.match(cell):
                    old_cone_by_value.setdefault(start_values.of(current), []).append((depth, current))
                following.extend(n for p, n in start.pins[driver].items() if start.directions[cell][p] != "OUTPUT")
            level = following
            depth += 1
    for value in old_cone_by_value:
        old_cone_by_value[value] = [net for _, net in sorted(set(old_cone_by_value[value]))]

    proofs = Counter()

    def start_equal(net):
        """A start net proved equal to a new net, or None."""
        value = new_values.of(net)
        candidates = old_cone_by_value.get(value, []) if rare(value) else start_by_value.get(value, [])
        for candidate in [c for c in candidates if in_layout(c)][:8]:
            proofs["tried"] += 1
            if proved_equal(new, net, start, candidate, functions) and holds(candidate, net):
                proofs["proved"] += 1
                return candidate
        return None

    matched_by_value = []

    # nets to build: walk each changed sink's cone down to known structure
    new_gates = {}
    references = {}

    # The layout makes a flop whose Q_N is open a scan flop without Q_N, so a
    # complement that the start left open comes from a new inverter on Q.
    def complement(register, net):
        inverter = f"{register}_complement"
        q_net = new.pins[register].setdefault("Q", f"{register}.Q")
        new.driver[q_net] = (register, "Q")
        new.cells[inverter] = INVERTER
        new.pins[inverter] = {"A": q_net, "Y": net}
        new.driver[net] = (inverter, "Y")
        new_gates.setdefault(inverter, set()).add(net)
        references[q_net] = ("old", register, "Q", "")
        return ("new", net)

    def reference(net):
        if net in references:
            return references[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references:
                stack.pop()
                continue
            signature = new_sig.of(current)
            driver = new.driver.get(current)
            if driver and TIE.match(new.cells[driver[0]]):
                new_gates.setdefault(driver[0], set()).add(current)
                references[current] = ("new", current)
                stack.pop()
                continue
            old = start_by_sig.get(signature)
            if old is not None and not holds(old, current):
                lost.add(old)
                old = None
            if old is None and current not in changed_nets:
                old = start_equal(current)
                if old is not None:
                    matched_by_value.append((current, old))
            if old is not None:
                if old in start.inputs:
                    references[current] = ("port", old)
                else:
                    references[current] = ("old",) + start.driver[old] + (old,)
                stack.pop()
                continue
            if current in new.inputs:
                sys.exit(f"FAIL eco_patch: input port {current} missing from the start netlist")
            if driver is None:
                sys.exit(f"FAIL eco_patch: {current} has no driver")
            name, pin = driver
            if BUFFER.match(new.cells[name]):
                source = next(n for p, n in new.pins[name].items() if new.directions[new.cells[name]][p] != "OUTPUT")
                if source not in references:
                    stack.append(source)
                    continue
                references[current] = references[source]
                stack.pop()
                continue
            if SEQUENTIAL.match(new.cells[name]):
                if name in new_registers:
                    references[current] = ("new", current)
                elif pin == "Q_N" and "Q_N" not in start.pins[name]:
                    references[current] = complement(name, current)
                else:
                    references[current] = ("old", name, pin, "")
                stack.pop()
                continue
            pending = [n for p, n in new.pins[name].items()
                       if new.directions[new.cells[name]][p] != "OUTPUT" and n not in references]
            if pending:
                stack.extend(pending)
                continue
            new_gates.setdefault(name, set()).add(current)
            references[current] = ("new", current)
            stack.pop()
        return references[net]

    unchanged = []
    for (name, pin), net in changed:
        old_net = start.pins.get(name, {}).get(pin) if name != "port" else None
        if old_net is not None and proved_equal(new, net, start, old_net, functions):
            unchanged.append((name, pin))
    changed = [item for item in changed if item[0] not in unchanged]
    changed_nets = {net for _, net in changed}
    connections = []
    for (name, pin), net in changed:
        connections.append((name, pin, reference(net)))
    for name in new_registers:
        for pin, net in sorted(new.pins[name].items()):
            if new.directions[new.cells[name]][pin] != "OUTPUT" and not any(c[0] == name and c[1] == pin for c in connections):
                connections.append((name, pin, reference(net)))

    # inputs of the new gates
    gate_inputs = []
    for name in sorted(new_gates):
        for pin, net in sorted(new.pins[name].items()):
            if new.directions[new.cells[name]][pin] != "OUTPUT":
                gate_inputs.append((name, pin, reference(net)))

    def tcl_reference(ref):
        if ref[0] == "new":
            return "{new {%s}}" % ref[1]
        if ref[0] == "port":
            return "{port {%s}}" % ref[1]
        return "{old {%s} {%s} {%s} {%s} {%s}}" % (ref[1:4] + register_sink(ref[3]))

    # New gates take names of their own, since the new netlist's gate names
    # can stand for other cells in the layout. They keep their unit's path.
    label = "eco_" + change
    gate_names = {}
    for index, name in enumerate(sorted(new_gates)):
        unit = name.rsplit(".", 1)[0] + "." if "." in name else ""
        gate_names[name] = f"{unit}{label}_{index}"

    def cell_name(name):
        return gate_names.get(name, name)

    with open(patch_path, "w") as patch:
        patch.write("# Generated by scripts/eco_patch.py from\n")
        patch.write(f"#   {start_path}\n#   {new_path}\n\n")
        for name in removed_registers:
            patch.write("eco_remove_register {%s}\n" % name)
        for name in new_registers:
            patch.write("eco_add_cell {%s} %s\n" % (name, new.cells[name]))
        for name in sorted(new_gates):
            patch.write("eco_add_cell {%s} %s\n" % (cell_name(name), new.cells[name]))
        for name in new_registers:
            for pin, net in sorted(new.pins[name].items()):
                if new.driver.get(net) == (name, pin):
                    patch.write("eco_drive {%s} {%s} {%s}\n" % (name, pin, net))
        for name in sorted(new_gates):
            for net in sorted(new_gates[name]):
                patch.write("eco_drive {%s} {%s} {%s}\n" % (cell_name(name), new.driver[net][1], net))
        for name, pin, ref in gate_inputs:
            patch.write("eco_connect {%s} {%s} %s\n" % (cell_name(name), pin, tcl_reference(ref)))
        for name, pin, ref in connections:
            kind = "eco_connect_tree" if pin in TREE_PINS else "eco_connect"
            if name == "port":
                patch.write("eco_connect_port {%s} %s\n" % (pin, tcl_reference(ref)))
            else:
                patch.write("%s {%s} {%s} %s\n" % (kind, name, pin, tcl_reference(ref)))

    cells = Counter(new.cells[n] for n in list(new_gates) + new_registers)
    with open(summary_path, "w") as summary:
        summary.write(f"start netlist   {start_path}: {len(start.cells)} cells\n")
        summary.write(f"new netlist     {new_path}: {new_cells} cells\n")
        summary.write(f"changed sinks   {len(changed)}\n")
        summary.write(f"registers renamed to their start names {len(mapping)}\n")
        summary.write(f"new registers   {len(new_registers)}\n")
        summary.write(f"removed registers {len(removed_registers)}\n")
        summary.write(f"new gates       {len(new_gates)}\n")
        summary.write(f"nets taken from the start by proof {len(matched_by_value)} ({proofs['proved']} of {proofs['tried']} proofs)\n")
        summary.write(f"listed sinks proved unchanged {len(unchanged)}\n")
        summary.write(f"start nets that the layout lost or changed, built again {len(lost)}\n")
        summary.write(f"start nets proved equal in the layout {sum(held.values())} of {len(held)}\n")
        summary.write(f"unlisted sinks of another structure {sum(unlisted.values())} (synthesis alone), by unit:\n")
        for unit, count in sorted(unlisted.items()):
            summary.write(f"  {unit:24s} {count}\n")
        summary.write(f"cells to add    {len(new_gates) + len(new_registers)}\n")
        for cell, count in sorted(cells.items()):
            summary.write(f"  {cell:24s} {count}\n")
        summary.write("changed sinks:\n")
        for (name, pin), net in changed:
            summary.write(f"  {name} {pin}\n")
        for name in removed_registers:
            summary.write(f"removed register {name}\n")
    print(open(summary_path).read(), end="")


if __name__ == "__main__":
    main()
