#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Workload power by unit, kind, added cell and clock gate
# ----------------------------------------------------------------------------

# Usage: scripts/power_breakdown.py SIGNOFF_OUT FLOW_DIR OUT.rst
#        [--label TEXT] [--before SIGNOFF_OUT] [--before-label TEXT]
# Exit 0 written, 1 an input is missing, incomplete or unparsed.

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

name = "power_breakdown"

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
KINDS = ["Clock network", "Register", "Combinational", "Macros", "Leakage"]
STREAM_VALID = 0.67    # share of cycles with a valid sample, six carriers at 92.16 Msps
FILL_CELLS = ("sg13g2_fill_", "sg13g2_decap_")
RARE_LOAD = 0.02       # Q toggles per clock cycle below which a register counts as idle
TOLERANCE_MW = 0.01    # largest difference allowed between the table total and sign-off

UNITS = [
    ("Frequency corrector", ["u_freq_corrector"]),
    ("Decimator", ["u_cic_decimator"]),
    ("Correlator", ["u_pss_correlator", "u_corr_buffer"]),
    ("Loop controller", ["u_loop_controller"]),
    ("Resampler", ["u_farrow_resampler"]),
    ("FIFOs", ["u_elastic_fifo", "u_fifo_ram"]),
    ("Receive port", ["u_rx_port"]),
    ("Transmit port", ["u_tx_port"]),
    ("Control", ["u_control_regs", "u_apb_bridge", "u_core_reset_sync", "u_apb_reset_sync", "u_both_reset_sync"]),
    ("BIST", ["u_mbist_controller"]),
    ("Top-level glue", []),
]
UNIT_OF_INSTANCE = {prefix: unit for unit, prefixes in UNITS for prefix in prefixes}
GLUE = "Top-level glue"
STREAM_UNITS = ["Receive port", "Frequency corrector", "Resampler", "FIFOs", "Transmit port"]

PORT_UNITS = [("rx_", "Receive port"), ("tx_", "Transmit port"), ("apb_", "Control"),
              ("frame_strobe", "Loop controller"), ("mbist_", "BIST")]

ADDED_KINDS = [
    ("Setup repair, rebuffer", r"rebuffer\d+$"),
    ("Setup repair, split", r"split\d+$"),
    ("Setup repair, remap", r"remap\d+$"),
    ("Hold repair", r"hold\d+$"),
    ("Slew, load and fanout repair", r"(fanout|load_slew|max_cap)\d+$"),
    ("Clock tree", None),
    ("Tie cells", None),
    ("Reset and scan enable trees", r"(reset_)?tree_\d+_\d+_\d+$"),
    ("Port buffers", r"(input\d+|output\d+|mbist_en_buffer)$"),
    ("Scan input buffers", r"scan_in_buffer_\d+$"),
    ("Antenna diodes", r"ANTENNA_\d+$"),
    ("Fill", None),
    ("Other", None),
]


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
# Sign-off outputs
# ----------------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open_input(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in REPORT_FIGURES:
        need(key in figures, f"no figure {key} in {path}")
    return {key: number(figures[key], f"{path} {key}") for key in REPORT_FIGURES}


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = {}
    with open_input(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        need(header == INSTANCE_COLUMNS, f"columns of {path} are {header}, not {INSTANCE_COLUMNS}")
        for line_number, row in enumerate(rows, 2):
            need(len(row) == len(INSTANCE_COLUMNS), f"unparsed line {line_number} of {path}: {row}")
            where = f"line {line_number} of {path}"
            internal, switching, leakage, total = (number(value, where) for value in row[2:])
            need(abs(internal + switching + leakage - total) <= 1e-9 + 1e-6 * abs(total),
                 f"parts do not add up to the total on {where}")
            instances[row[0]] = {"cell": row[1], "internal": internal, "switching": switching,
                                 "leakage": leakage, "total": total}
    need(instances, f"no instances in {path}")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# The closing loop of the file, which applies the values to pins and ports
ACTIVITY_TAIL = [
    re.compile(r"^foreach \{objects setter\} \[list .*\] \{$"),
    re.compile(r"^\s+foreach object \$objects \{$"),
    re.compile(r"^\s+set name \[string map .*\]$"),
    re.compile(r"^\s+if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}$"),
    re.compile(r"^\s*\}$"),
]


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    with open_input(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                where = f"line {line_number} of {path}"
                activity[match.group(1).replace("\\", "")] = (number(match.group(2), where),
                                                              number(match.group(3), where))
                continue
            need(any(pattern.match(line) for pattern in ACTIVITY_TAIL), f"unparsed line {line_number} of {path}: {line!r}")
    need(activity, f"no activity in {path}")
    return activity


def read_libraries(folder):
    """Liberty files that the sign-off power run read, from its own script."""
    path = os.path.join(folder, "power", "power.tcl")
    with open_input(path) as stream:
        match = re.search(r'^set ::so::libs \[list (.*)\]$', stream.read(), re.M)
    need(match, f"no library list in {path}")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    need(libraries, f"empty library list in {path}")
    return libraries


def read_clocks(folder):
    path = os.path.join(folder, "power", "clocks.log")
    clocks = {}
    clock_group = set()
    with open_input(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
                clock_group.add(fields[2])
            elif fields[:1] == ["CLOCK"] and len(fields) == 4:
                clocks[fields[1]] = number(fields[2], f"line {line_number} of {path}")
            elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3 or fields == ["SCRIPT", "FINISHED"]:
                pass
            else:
                raise Unreadable(f"unparsed line {line_number} of {path}: {line.rstrip()!r}")
    need(clocks, f"no CLOCK line in {path}")
    return clocks, clock_group


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'[ \t\r]+|\n|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    """Tokens of a Liberty file, with the line ends kept, since a simple
    attribute may end at the line without a semicolon."""
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        need(match, f"unparsed Liberty text at offset {position} of {path}")
        token = match.group(0)
        position = match.end()
        if token == "\n" or not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    return tokens


def liberty_group(tokens, index, path):
    """Statements up to the closing brace: (kind, arguments, body) for groups,
    (name, value) for attributes."""
    statements = []
    while index < len(tokens):
        while index < len(tokens) and tokens[index] in ("\n", ";"):
            index += 1
        if index == len(tokens) or tokens[index] == "}":
            break
        word = tokens[index]
        index += 1
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        need(index < len(tokens), f"Liberty file {path} ends inside {word}")
        if tokens[index] == ":":
            end = index + 1
            while end < len(tokens) and tokens[end] not in (";", "}", "\n"):
                end += 1
            need(end < len(tokens), f"Liberty file {path} ends inside {word}")
            statements.append((word, " ".join(tokens[index + 1:end]).strip('"')))
            index = end
        elif tokens[index] == "(":
            need(")" in tokens[index:], f"unclosed arguments of {word} in {path}")
            end = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 1:end] if token not in (",", "\n")]
            index = end + 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = liberty_group(tokens, index + 1, path)
                need(index < len(tokens), f"unclosed group {word} in {path}")
                statements.append((word, arguments, body))
                index += 1
            else:
                statements.append((word, arguments))
        else:
            raise Unreadable(f"unparsed Liberty statement {word!r} in {path}")
    return statements, index


def read_liberty(path):
    with open_input(path) as stream:
        tokens = liberty_tokens(stream.read(), path)
    statements, _ = liberty_group(tokens, 0, path)
    libraries = [statement for statement in statements if statement[0] == "library" and len(statement) == 3]
    need(libraries, f"no library group in {path}")
    cells = {}
    for statement in libraries[0][2]:
        if statement[0] == "cell" and len(statement) == 3:
            cells[statement[1][0]] = statement[2]
    need(cells, f"no cells in {path}")
    return cells


def pin_directions(body):
    directions = {}
    for statement in body:
        if statement[0] in ("pin", "bus") and len(statement) == 3:
            attributes = dict(item for item in statement[2] if len(item) == 2 and isinstance(item[1], str))
            if "direction" in attributes:
                for pin in statement[1]:
                    directions[re.sub(r"\[.*\]$", "", pin)] = attributes["direction"]
            directions.update({key: value for key, value in pin_directions(statement[2]).items() if key not in directions})
    return directions


def table_values(group, path):
    attributes = {item[0]: item[1] for item in group if len(item) == 2}
    need("values" in attributes, f"power table without values in {path}")
    values = [number(value, path) for text in attributes["values"] for value in text.split(",")]
    if "index_1" not in attributes:
        return [0.0], values[:1]
    index = [number(value, path) for value in attributes["index_1"][0].split(",")]
    need(len(index) == len(values), f"power table of {len(values)} values on {len(index)} slews in {path}")
    return index, values


def interpolate(table, slew):
    index, values = table
    if len(index) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and slew > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    share = (slew - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def clock_pin_power_groups(body, path):
    """Internal power groups of the CLK pin: (when, rise table, fall table)."""
    groups = []
    for statement in body:
        if statement[0] == "pin" and len(statement) == 3 and statement[1] == ["CLK"]:
            for item in statement[2]:
                if item[0] != "internal_power" or len(item) != 3:
                    continue
                when = next((entry[1] for entry in item[2] if entry[0] == "when" and len(entry) == 2), None)
                tables = {entry[0]: table_values(entry[2], path) for entry in item[2]
                          if entry[0] in ("rise_power", "fall_power") and len(entry) == 3}
                need(set(tables) == {"rise_power", "fall_power"}, f"CLK power group without rise and fall in {path}")
                groups.append((when, tables["rise_power"], tables["fall_power"]))
    need(groups, f"no CLK internal power in {path}")
    return groups


def probability(expression, duty):
    """Probability that a Liberty when expression holds, each pin taken as
    independent of the others at its duty, as the power engine takes it."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&|+^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return 1.0 - factor()
        if token == "(":
            value = either()
            need(take() == ")", f"unbalanced when {expression!r}")
        else:
            need(token in duty, f"when {expression!r} names pin {token} without activity")
            value = duty[token]
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = factor()
        while peek() in ("*", "&") or (peek() not in (None, ")", "|", "+", "^")):
            if peek() in ("*", "&"):
                take()
            value *= factor()
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    value = either()
    need(position == len(tokens), f"unparsed when {expression!r}")
    return value


def clock_pin_power(groups, density, duty, slew):
    energy = 0.0
    for when, rise, fall in groups:
        weight = 1.0 if when is None else probability(when, duty)
        energy += weight * (interpolate(rise, slew) + interpolate(fall, slew)) / 2.0
    return density * energy * 1e-12


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

STATEMENT_INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^\s()]*)\s*\)")


def split_net_bits(text):
    text = text.strip()
    if text.startswith("{"):
        bits = re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])
        return [bit.strip().lstrip("\\") for bit in bits]
    return [text.lstrip("\\")] if text else []


def read_netlist(path, connections=True):
    """Instances (name: cell, pins) and ports of a flat structural netlist."""
    with open_input(path) as stream:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
    instances = {}
    ports = {}
    module_seen = False
    for statement in text.split(";"):
        body = statement.strip()
        if not body:
            continue
        keyword = body.split(None, 1)[0]
        if keyword == "module":
            module_seen = True
            continue
        if keyword == "endmodule":
            continue
        if keyword in ("input", "output", "inout"):
            match = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", body, re.S)
            need(match, f"unparsed declaration in {path}: {body[:80]!r}")
            for port in match.group(5).split(","):
                port = port.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{port}[{bit}]"] = match.group(1)
                else:
                    ports[port] = match.group(1)
            continue
        if keyword == "wire":
            continue
        need(keyword != "assign", f"assign statement in {path}, which this reader does not follow: {body[:80]!r}")
        match = STATEMENT_INSTANCE.match(body)
        need(match, f"unparsed statement in {path}: {body[:80]!r}")
        cell, instance, pin_text = match.groups()
        instance = instance.strip().lstrip("\\")
        pins = {}
        if connections:
            for pin, net in PIN_CONNECTION.findall(pin_text):
                bits = split_net_bits(net)
                if len(bits) == 1 and not net.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            leftover = PIN_CONNECTION.sub("", pin_text).replace(",", "").strip()
            need(not leftover, f"unparsed pins of {instance} in {path}: {leftover[:80]!r}")
        instances[instance] = (cell, pins)
    need(module_seen and instances, f"no module with instances in {path}")
    return instances, ports


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of_name(instance):
    if "." not in instance:
        return GLUE
    top = re.sub(r"_\d+$", "", instance.split(".", 1)[0])
    need(top in UNIT_OF_INSTANCE, f"instance {instance} lies in no known unit")
    return UNIT_OF_INSTANCE[top]


def unit_of_port(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return GLUE


def register_name(instance):
    """Register of a flop, without its bit index and the mapped cell type."""
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", base)


def pattern_name(instance):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+(\.|$)", r"_*\1", instance))


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, signoff, flow=None):
        self.signoff = signoff
        self.figures = read_report(signoff)
        self.instances = read_instances(signoff)
        self.activity = read_activity(signoff)
        self.clocks, self.clock_group = read_clocks(signoff)
        self.cells = {}
        for path in read_libraries(signoff):
            self.cells.update(read_liberty(path))
        self.netlist, self.ports = read_netlist(os.path.join(signoff, "layout", "final.v"))
        self.synthesized = None
        if flow is not None:
            synthesis, _ = read_netlist(os.path.join(flow, "synth", "carrier_sync.v"), connections=False)
            self.synthesized = {instance: cell for instance, (cell, _) in synthesis.items()}
        self.check_sets()
        self.connect()
        self.trace_clocks()
        self.clock_pins()
        self.attribute()
        self.split_kinds()
        self.tree_shares()

    def check_sets(self):
        total = sum(record["total"] for record in self.instances.values()) * 1e3
        need(abs(total - self.figures["power_mw"]) <= TOLERANCE_MW,
             f"instances add up to {total:.3f} mW against the reported {self.figures['power_mw']:.3f} mW")
        missing = [instance for instance in self.netlist if instance not in self.instances]
        need(not missing, f"{len(missing)} netlist instances have no power, {missing[:3]}")
        # Fill cells stand only in the layout, not in the netlist.
        extra = [instance for instance in self.instances if instance not in self.netlist]
        self.fill = {instance for instance in extra if self.instances[instance]["cell"].startswith(FILL_CELLS)}
        extra = [instance for instance in extra if instance not in self.fill]
        need(not extra, f"{len(extra)} powered instances are not in the netlist, {extra[:3]}")
        for instance, (cell, _) in self.netlist.items():
            need(self.instances[instance]["cell"] == cell, f"{instance} is {cell} in the netlist")
            need(cell in self.cells, f"cell {cell} of {instance} is in no Liberty file")

    def direction(self, cell, pin):
        if "directions" not in self.__dict__:
            self.directions = {}
        if cell not in self.directions:
            self.directions[cell] = pin_directions(self.cells[cell])
        base = re.sub(r"\[\d+\]$", "", pin)
        need(base in self.directions[cell], f"pin {pin} of {cell} has no direction")
        return self.directions[cell][base]

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance, (cell, pins) in self.netlist.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_flop(self, instance):
        return any(item[0] == "ff" for item in self.cells[self.netlist[instance][0]])

    def is_macro(self, instance):
        return self.netlist[instance][0].startswith("RM_")

    def is_gate(self, instance):
        return self.netlist[instance][0].startswith("sg13g2_slgcp")

    def output_net(self, instance):
        cell, pins = self.netlist[instance]
        outputs = [net for pin, net in pins.items() if self.direction(cell, pin) == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def trace_clocks(self):
        """Clock network from each clock port: the cells that carry the clock,
        the sinks below each and the clock gate above each."""
        self.clock_cells = {}
        self.flop_clock = {}
        self.flop_gate = {}
        self.flop_parent = {}
        self.gate_flops = collections.defaultdict(list)
        self.other_clock_loads = []
        self.sinks_below = {}
        for clock in self.clocks:
            need(self.ports.get(clock) == "input", f"clock {clock} is not an input port of the netlist")
            self.walk_clock(clock, clock, None)

    def walk_clock(self, net, clock, gate):
        sinks = collections.Counter()
        stack = [(net, gate, None)]
        # Depth first, with each cell's sinks added to every cell above it
        order = []
        seen = set()
        while stack:
            net, gate, parent = stack.pop()
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    continue
                cell = self.netlist[instance][0]
                if self.is_flop(instance) and pin == "CLK":
                    self.flop_clock[instance] = clock
                    self.flop_gate[instance] = gate
                    self.flop_parent[instance] = parent
                    if gate:
                        self.gate_flops[gate].append(instance)
                    order.append((parent, unit_of_name(gate) if gate else unit_of_name(instance)))
                elif self.is_macro(instance):
                    order.append((parent, unit_of_name(instance)))
                elif self.is_gate(instance) and pin == "CLK" or re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                    if instance in seen:
                        continue
                    seen.add(instance)
                    self.clock_cells[instance] = {"gate": gate, "clock": clock, "parent": parent}
                    below = instance if self.is_gate(instance) else gate
                    output = self.output_net(instance)
                    need(output, f"clock cell {instance} has no single output")
                    stack.append((output, below, instance))
                else:
                    self.other_clock_loads.append((instance, pin))
        for instance in self.clock_cells:
            self.sinks_below.setdefault(instance, collections.Counter())
        for parent, unit in order:
            while parent is not None:
                self.sinks_below[parent][unit] += 1
                parent = self.clock_cells[parent]["parent"]

    def clock_pins(self):
        """Share of each flop's internal power that its clock pin draws, from
        the Liberty CLK tables at the pin's activity and a clock slew fitted
        to the flops whose clock pin alone toggles."""
        self.clock_share = {}
        groups = {}
        calibration = []
        for instance in self.flop_clock:
            cell = self.netlist[instance][0]
            if cell not in groups:
                groups[cell] = clock_pin_power_groups(self.cells[cell], cell)
            # Q_N counts where the cell has it, connected or not.
            pins = set(self.netlist[instance][1]) | {"CLK", "D", "Q", "RESET_B", "SCD", "SCE"}
            if "Q_N" in self.directions.setdefault(cell, pin_directions(self.cells[cell])):
                pins.add("Q_N")
            duty = {}
            for pin in pins:
                key = f"{instance}.{pin}"
                need(key in self.activity, f"no activity on {key}")
                duty[pin] = self.activity[key][1]
            density = self.activity[f"{instance}.CLK"][0]
            quiet = all(self.activity[f"{instance}.{pin}"][0] == 0.0 for pin in duty if pin != "CLK")
            self.clock_share[instance] = (cell, density, duty)
            if quiet and density > 0:
                calibration.append(instance)
        need(calibration, "no flop whose clock pin alone toggles, so the clock slew cannot be fitted")

        def error(slew):
            total = 0.0
            for instance in calibration:
                cell, density, duty = self.clock_share[instance]
                model = clock_pin_power(groups[cell], density, duty, slew)
                total += (model / self.instances[instance]["internal"] - 1.0) ** 2
            return total

        slews = [0.01 * step for step in range(2, 101)]
        self.clock_slew = min(slews, key=error)
        ratios = []
        for instance in calibration:
            cell, density, duty = self.clock_share[instance]
            ratios.append(clock_pin_power(groups[cell], density, duty, self.clock_slew) / self.instances[instance]["internal"])
        ratios.sort()
        self.calibration = {"flops": len(calibration), "median": ratios[len(ratios) // 2],
                            "low": ratios[max(0, len(ratios) // 100)], "high": ratios[min(len(ratios) - 1, len(ratios) * 99 // 100)]}
        for instance in list(self.clock_share):
            cell, density, duty = self.clock_share[instance]
            share = clock_pin_power(groups[cell], density, duty, self.clock_slew)
            self.clock_share[instance] = min(share, self.instances[instance]["internal"])

    def is_added(self, instance):
        return self.synthesized is not None and instance not in self.synthesized

    def attribute(self):
        """Share of each instance's power that goes to each unit."""
        self.shares = {}
        memo = {}
        for instance, info in self.clock_cells.items():
            if self.is_gate(instance):
                self.shares[instance] = {unit_of_name(instance): 1.0}
            elif info["gate"]:
                self.shares[instance] = {unit_of_name(info["gate"]): 1.0}
            else:
                self.shares[instance] = normalised(self.sinks_below[instance]) or {GLUE: 1.0}
        for instance in self.fill:
            self.shares[instance] = {GLUE: 1.0}
        for instance in self.netlist:
            if instance in self.clock_cells:
                continue
            if self.flow_added(instance):
                self.shares[instance] = self.fanout_units(instance, memo)
            else:
                self.shares[instance] = {unit_of_name(instance): 1.0}

    def flow_added(self, instance):
        if self.synthesized is not None:
            return instance not in self.synthesized
        return "." not in instance and not re.match(r"_\d+_$", instance) or \
            self.netlist[instance][0].startswith("sg13g2_tie")

    def fanout_units(self, instance, memo):
        """Units of the pins that a cell added by the flow drives, through
        other added cells, or of its drivers where it drives none."""
        if instance in memo:
            return memo[instance]
        memo[instance] = {}
        tally = collections.Counter()
        output = self.output_net(instance)
        for load, pin in self.loads.get(output, []) if output else []:
            if load is None:
                tally[unit_of_port(pin)] += 1
            elif self.flow_added(load) and load not in self.clock_cells:
                for unit, share in self.fanout_units(load, memo).items():
                    tally[unit] += share
            elif load in self.clock_cells:
                for unit, share in self.shares[load].items():
                    tally[unit] += share
            else:
                tally[unit_of_name(load)] += 1
        if not tally:
            cell, pins = self.netlist[instance]
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output" or net not in self.driver:
                    continue
                source, source_pin = self.driver[net]
                if source is None:
                    tally[unit_of_port(source_pin)] += 1
                elif not self.flow_added(source):
                    tally[unit_of_name(source)] += 1
        memo[instance] = normalised(tally) or {GLUE: 1.0}
        return memo[instance]

    def split_kinds(self):
        """Power of every instance by kind (mW), shared out over units."""
        self.table = collections.defaultdict(lambda: collections.Counter())
        self.kind_of_instance = {}
        for instance, record in self.instances.items():
            active = (record["internal"] + record["switching"]) * 1e3
            kinds = collections.Counter()
            kinds["Leakage"] = record["leakage"] * 1e3
            if instance in self.clock_share:
                clock = self.clock_share[instance] * 1e3
                kinds["Clock network"] += clock
                kinds["Register"] += active - clock
            elif instance in self.clock_cells:
                kinds["Clock network"] += active
            elif instance in self.netlist and self.is_macro(instance):
                kinds["Macros"] += active
            else:
                kinds["Combinational"] += active
            self.kind_of_instance[instance] = kinds
            for unit, share in self.shares[instance].items():
                for kind, value in kinds.items():
                    self.table[unit][kind] += share * value

    def tree_shares(self):
        """Clock tree power above each flop: every buffer and gate shares its
        power equally among the sinks below it (mW)."""
        sinks = {instance: sum(counter.values()) for instance, counter in self.sinks_below.items()}
        self.tree_share = {}
        for flop, parent in self.flop_parent.items():
            share = 0.0
            while parent is not None:
                if sinks[parent]:
                    share += self.kind_of_instance[parent]["Clock network"] / sinks[parent]
                parent = self.clock_cells[parent]["parent"]
            self.tree_share[flop] = share

    def power(self, instance):
        return self.instances[instance]["total"] * 1e3


def normalised(counter):
    total = sum(counter.values())
    return {key: value / total for key, value in counter.items()} if total > 0 else {}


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


def mw(value):
    return f"{value:.2f}"


def section(title, level="="):
    return [title, level * len(title), ""]


def unit_table(design, label):
    rows = []
    totals = collections.Counter()
    grand = design.figures["power_mw"]
    for unit, _ in UNITS:
        kinds = design.table[unit]
        total = sum(kinds.values())
        totals.update(kinds)
        rows.append([unit] + [mw(kinds[kind]) for kind in KINDS] + [mw(total), f"{100 * total / grand:.1f}%"])
    total = sum(totals.values())
    rows.append(["Total"] + [mw(totals[kind]) for kind in KINDS] + [mw(total), "100%"])
    need(abs(total - grand) <= TOLERANCE_MW, f"unit table adds up to {total:.3f} mW against {grand:.3f} mW")
    return list_table(f"Power by unit and kind (mW), {label}", ["Unit"] + KINDS + ["Total", "Share"], rows)


def group_table(design):
    clock_cells = sum(design.power(instance) for instance in design.clock_cells)
    flops = sum(design.power(instance) for instance in design.clock_share)
    macros = sum(design.power(instance) for instance in design.netlist if design.is_macro(instance))
    other = design.figures["power_mw"] - clock_cells - flops - macros
    group_power = sum(design.power(instance) for instance in design.clock_group if instance in design.instances)
    unknown = [instance for instance in design.clock_group if instance not in design.instances]
    need(not unknown, f"clock group names {len(unknown)} instances without power, {unknown[:3]}")
    rows = [
        ["Clock network cells", f"{len(design.clock_cells):,}", mw(clock_cells),
         f"{len(design.clock_group):,}", mw(group_power), mw(design.figures["clock_power_mw"])],
        ["Flops", f"{len(design.clock_share):,}", mw(flops), "", "", mw(design.figures["sequential_power_mw"])],
        ["Macros", "10", mw(macros), "", "", mw(design.figures["macro_power_mw"])],
        ["Other cells", "", mw(other), "", "", mw(design.figures["combinational_power_mw"])],
    ]
    return list_table("Cell groups of the breakdown against the sign-off groups (mW)",
                      ["Group", "Cells traced", "Power traced", "Cells in the sign-off clock group",
                       "Their power", "Sign-off figure"], rows)


def clock_parts(design):
    """Clock network by part: trunk, macro feed, taps' trees, gates' trees,
    the gates and the flops' clock pins."""
    parts = collections.OrderedDict((key, [0, 0.0]) for key in [
        "Trunk and taps", "Balance delays on the trunk", "Macro clock feed", "Trees below the taps",
        "Trees below the clock gates", "apb_clk tree", "Clock gates", "Flop clock pins"])
    cells = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for instance, info in design.clock_cells.items():
        active = design.kind_of_instance[instance]["Clock network"]
        if design.is_gate(instance):
            key = "Clock gates"
        elif info["clock"] != "core_clk":
            key = "apb_clk tree"
        elif "_delay_" in instance:
            key = "Balance delays on the trunk"
        elif instance.startswith("clock_macro"):
            key = "Macro clock feed"
        elif instance.startswith(("clock_trunk", "clock_tap")):
            key = "Trunk and taps"
        elif info["gate"]:
            key = "Trees below the clock gates"
        else:
            key = "Trees below the taps"
        parts[key][0] += 1
        parts[key][1] += active
        if not design.is_gate(instance):
            record = cells[(key, design.netlist[instance][0])]
            record[0] += 1
            record[1] += design.instances[instance]["internal"] * 1e3
            record[2] += design.instances[instance]["switching"] * 1e3
            record[3] += len(design.loads.get(design.output_net(instance), []))
    parts["Flop clock pins"] = [len(design.clock_share), sum(design.clock_share.values()) * 1e3]
    rows = [[key, f"{count:,}", mw(power)] for key, (count, power) in parts.items()]
    rows.append(["Total", "", mw(sum(power for _, power in parts.values()))])
    lines = list_table("Clock network by part, leakage apart (mW)", ["Part", "Cells or pins", "Power"], rows)
    rows = [[part, cell, f"{count:,}", f"{loads / count:.1f}", mw(internal), mw(switching), f"{1e3 * (internal + switching) / count:.2f}"]
            for (part, cell), (count, internal, switching, loads) in sorted(cells.items(), key=lambda item: -item[1][1] - item[1][2])]
    lines += list_table("Clock buffers by part and cell, leakage apart",
                        ["Part", "Cell", "Count", "Loads each", "Internal (mW)", "Switching (mW)", "Each (uW)"], rows)
    return lines


def added_table(design):
    kinds = collections.OrderedDict((kind, [0, 0.0, collections.Counter()]) for kind, _ in ADDED_KINDS)
    others = collections.Counter()
    for instance, (cell, _) in design.netlist.items():
        if not design.is_added(instance):
            continue
        if instance in design.clock_cells:
            kind = "Clock tree"
        elif cell.startswith("sg13g2_tie"):
            kind = "Tie cells"
        else:
            kind = next((label for label, pattern in ADDED_KINDS if pattern and re.match(pattern, instance)), "Other")
        if kind == "Other":
            others[pattern_name(instance)] += 1
        kinds[kind][0] += 1
        kinds[kind][1] += design.power(instance)
        for unit, share in design.shares[instance].items():
            kinds[kind][2][unit] += share * design.power(instance)
    kinds["Fill"][0] = len(design.fill)
    kinds["Fill"][1] = sum(design.power(instance) for instance in design.fill)
    rows = []
    for kind, (count, power, units) in kinds.items():
        if count == 0 and kind == "Other":
            continue
        leading = ", ".join(f"{unit} {value:.2f}" for unit, value in units.most_common(2) if value >= 0.005)
        rows.append([kind, f"{count:,}", mw(power), leading])
    added = sum(count for count, _, _ in kinds.values())
    rows.append(["Total", f"{added:,}", mw(sum(power for _, power, _ in kinds.values())), ""])
    removed = sum(1 for instance in design.synthesized if instance not in design.netlist)
    changed = sum(1 for instance, cell in design.synthesized.items()
                  if instance in design.netlist and design.netlist[instance][0] != cell)
    lines = list_table("Cells added after synthesis, by kind", ["Kind", "Cells", "Power (mW)", "Largest shares by unit (mW)"], rows)
    macros = sum(1 for instance in design.netlist if design.is_macro(instance))
    lines += [f"The routed netlist holds {len(design.netlist) - macros:,} cells and {macros} macros without fill, "
              f"and the synthesis netlist {len(design.synthesized) - macros:,} cells and the same macros. Repair "
              f"removed {removed:,} synthesized cells and changed the cell of {changed:,}, the flops among them, "
              f"which became scan flops.", ""]
    if others:
        lines += ["Added cells of no known kind: " + ", ".join(f"{pattern} ({count})" for pattern, count in others.most_common()) + ".", ""]
    return lines


def gate_rate(design, gate):
    clock = design.activity.get(f"{gate}.CLK")
    gated = design.activity.get(f"{gate}.GCLK")
    need(clock and gated, f"no activity on the clock pins of {gate}")
    return gated[0] / clock[0] if clock[0] > 0 else 0.0


def subtree(design, gate):
    """Clock power below a gate: the gate, its buffers and its flops' clock pins (mW)."""
    power = design.kind_of_instance[gate]["Clock network"]
    power += sum(design.kind_of_instance[instance]["Clock network"]
                 for instance, info in design.clock_cells.items() if info["gate"] == gate)
    power += sum(design.clock_share[flop] for flop in design.gate_flops[gate]) * 1e3
    return power


def gating_tables(design):
    lines = []
    core = [flop for flop, clock in design.flop_clock.items() if clock == "core_clk"]
    gated = [flop for flop in core if design.flop_gate[flop]]
    clock_pins = sum(design.clock_share[flop] for flop in core) * 1e3
    gated_pins = sum(design.clock_share[flop] for flop in gated) * 1e3
    rows = [["Flops on core_clk", f"{len(core):,}", mw(clock_pins)],
            ["Behind a clock gate", f"{len(gated):,} ({100 * len(gated) / len(core):.1f}%)", mw(gated_pins)],
            ["Clocked every cycle", f"{len(core) - len(gated):,}", mw(clock_pins - gated_pins)]]
    lines += list_table("Flops behind a clock gate", ["Flops", "Count", "Clock pin power (mW)"], rows)

    groups = collections.OrderedDict()
    gates = sorted((gate for gate in design.clock_cells if design.is_gate(gate)),
                   key=lambda gate: (unit_of_name(gate), gate))
    every_gate = []
    for gate in gates:
        rate = gate_rate(design, gate)
        bits = len(design.gate_flops[gate])
        power = subtree(design, gate)
        every_gate.append([unit_of_name(gate), gate, f"{bits}", f"{rate:.3f}", f"{power:.3f}"])
        key = (unit_of_name(gate), pattern_name(gate))
        groups.setdefault(key, []).append((rate, bits, power))
    rows = []
    for (unit, pattern), members in groups.items():
        rates = [rate for rate, _, _ in members]
        bits = sorted({bits for _, bits, _ in members})
        rows.append([unit, f"``{pattern}``", f"{len(members)}",
                     f"{bits[0]}" if len(bits) == 1 else f"{bits[0]} to {bits[-1]}",
                     f"{sum(rates) / len(rates):.3f}" + ("" if len(rates) == 1 else f" ({min(rates):.3f} to {max(rates):.3f})"),
                     mw(sum(power for _, _, power in members))])
    lines += list_table("Clock gates by unit: enable rate is GCLK toggles over CLK toggles",
                        ["Unit", "Gates", "Count", "Bits behind each", "Enable rate, mean (range)",
                         "Clock power below (mW)"], rows)
    lines += list_table("Every clock gate", ["Unit", "Gate", "Bits", "Enable rate", "Clock power below (mW)"],
                        [[row[0], f"``{row[1]}``"] + row[2:] for row in every_gate])
    return lines


def idle_tables(design):
    """Registers clocked every cycle whose loads no one uses: those whose
    output rarely toggles, and stream pipeline registers loaded on invalid
    cycles."""
    lines = []
    idle = collections.OrderedDict()
    pipeline = collections.OrderedDict()
    for flop, clock in design.flop_clock.items():
        if clock != "core_clk" or design.flop_gate[flop]:
            continue
        clock_density = design.activity[f"{flop}.CLK"][0]
        q_rate = design.activity[f"{flop}.Q"][0] / clock_density if clock_density else 0.0
        unit = unit_of_name(flop)
        key = (unit, register_name(flop))
        record = (q_rate, design.clock_share[flop] * 1e3, design.tree_share[flop], design.power(flop))
        kind = re.search(r"\$_([A-Z]+)_", flop)
        enabled = kind is not None and "E" in kind.group(1)
        if q_rate < RARE_LOAD:
            idle.setdefault(key, []).append(record)
        elif unit in STREAM_UNITS and not enabled:
            pipeline.setdefault(key, []).append(record)

    def summarise(groups, saving):
        by_unit = collections.OrderedDict((unit, [0, 0.0, 0.0, 0.0, 0.0]) for unit, _ in UNITS)
        rows = []
        for (unit, register), members in groups.items():
            bits = len(members)
            rate = sum(member[0] for member in members) / bits
            clock = sum(member[1] for member in members)
            tree = sum(member[2] for member in members)
            total = sum(member[3] for member in members)
            save = saving(rate, clock + tree)
            for position, value in enumerate((bits, clock, tree, total, save)):
                by_unit[unit][position] += value
            rows.append((save, [unit, f"``{register}``", f"{bits}", f"{rate:.4f}",
                                f"{clock:.3f}", f"{tree:.3f}", f"{total:.3f}", f"{save:.3f}"]))
        rows.sort(key=lambda item: -item[0])
        unit_rows = [[unit, f"{bits:,}", mw(clock), mw(tree), mw(total), mw(save)]
                     for unit, (bits, clock, tree, total, save) in by_unit.items() if bits]
        sums = [sum(value[position] for value in by_unit.values()) for position in range(5)]
        unit_rows.append(["Total", f"{sums[0]:,}"] + [mw(value) for value in sums[1:]])
        return [row for _, row in rows], unit_rows

    unit_header = ["Unit", "Flops", "Clock pin (mW)", "Tree above (mW)", "Flop (mW)"]
    register_header = ["Unit", "Register", "Bits", "Q toggles per cycle", "Clock pin (mW)", "Tree above (mW)", "Flop (mW)"]

    # A gate enabled on the cycles that load a new value would leave the
    # clock pins and the tree above them idle on the others; the output
    # toggles bound the loads from below, so the figure is an upper bound.
    idle_rows, idle_units = summarise(idle, lambda rate, clock: clock * (1.0 - min(1.0, rate)))
    lines += [f"The tree above a flop is its share of every clock buffer between it and the clock port, each "
              f"buffer's power divided equally among the sinks below it.", ""]
    lines += list_table(f"Ungated core_clk flops whose output toggles on fewer than {RARE_LOAD:.0%} of cycles, by unit",
                        unit_header + ["Idle clock (mW)"], idle_units)
    lines += list_table("The same flops by register, largest first", register_header + ["Idle clock (mW)"], idle_rows[:40])
    invalid = 1.0 - STREAM_VALID
    pipe_rows, pipe_units = summarise(pipeline, lambda rate, clock: clock * invalid)
    lines += list_table(f"Ungated stream registers without a load enable, loaded on every cycle although "
                        f"{invalid:.0%} of cycles carry no valid sample, by unit",
                        unit_header + ["Clock on invalid cycles (mW)"], pipe_units)
    lines += list_table("The same flops by register, largest first", register_header + ["On invalid cycles (mW)"], pipe_rows[:40])
    return lines


def comparison_table(after, before, after_label, before_label):
    rows = []
    for unit, _ in UNITS:
        old = sum(before.table[unit].values())
        new = sum(after.table[unit].values())
        rows.append([unit, mw(old), mw(new), f"{new - old:+.2f}"])
    old_kinds = collections.Counter()
    new_kinds = collections.Counter()
    for unit, _ in UNITS:
        old_kinds.update(before.table[unit])
        new_kinds.update(after.table[unit])
    for kind in KINDS:
        rows.append([f"All units, {kind.lower()}", mw(old_kinds[kind]), mw(new_kinds[kind]),
                     f"{new_kinds[kind] - old_kinds[kind]:+.2f}"])
    old = before.figures["power_mw"]
    new = after.figures["power_mw"]
    rows.append(["Total", mw(old), mw(new), f"{new - old:+.2f}"])
    return list_table(f"{before_label} against {after_label} (mW)", ["Unit or kind", before_label, after_label, "Change"], rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="power_breakdown.py")
    parser.add_argument("signoff")
    parser.add_argument("flow")
    parser.add_argument("out")
    parser.add_argument("--label", default="this run")
    parser.add_argument("--before")
    parser.add_argument("--before-label", default="before")
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    design = Design(options.signoff, options.flow)
    before = Design(options.before) if options.before else None

    lines = [".. " + "-" * 75, f".. {os.path.basename(options.out)}",
             f".. Power breakdown written by scripts/power_breakdown.py", ".. " + "-" * 75, ""]
    lines += section(f"Power Breakdown, {options.label}")
    figures = design.figures
    lines += [f"Sign-off power at the workload is {figures['power_mw']:.2f} mW: clock group "
              f"{figures['clock_power_mw']:.2f} mW, sequential {figures['sequential_power_mw']:.2f} mW, "
              f"combinational {figures['combinational_power_mw']:.2f} mW, macros {figures['macro_power_mw']:.2f} mW "
              f"and leakage {figures['leakage_power_mw']:.3f} mW within them.", ""]
    lines += section("1. Power by Unit and Kind", "=")
    lines += unit_table(design, options.label)
    calibration = design.calibration
    lines += [f"The clock pin share of each flop comes from the Liberty CLK internal power tables, every group "
              f"weighted by the probability of its when condition at the pins' duties, times the pin's toggle "
              f"rate. The clock slew of the tables, {design.clock_slew:.2f} ns, is fitted to the "
              f"{calibration['flops']:,} flops whose clock pin alone toggles; on them the model gives "
              f"{calibration['median']:.3f} of the sign-off internal power at the median "
              f"({calibration['low']:.3f} to {calibration['high']:.3f} from the 1st to the 99th percentile).", ""]
    lines += group_table(design)
    if design.other_clock_loads:
        lines += [f"{len(design.other_clock_loads)} clock loads are neither flops, macros, gates nor buffers: "
                  + ", ".join(f"{instance}/{pin}" for instance, pin in design.other_clock_loads[:5]) + ".", ""]
    lines += section("2. Clock Network", "=")
    lines += clock_parts(design)
    lines += section("3. Cells Added after Synthesis", "=")
    lines += added_table(design)
    lines += section("4. Clock Gating", "=")
    lines += gating_tables(design)
    lines += section("5. Registers Loaded without Use", "=")
    lines += idle_tables(design)
    if before:
        lines += section("6. Before and After", "=")
        lines += comparison_table(design, before, options.label, options.before_label)

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{name}: {figures['power_mw']:.2f} mW in {len(design.netlist):,} instances, written to {options.out}")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"{name}: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        print(f"{name}: FAIL crashed: {error!r}", file=sys.stderr)
        sys.exit(1)
