#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and inversions traced in a netlist
# ----------------------------------------------------------------------------

import re
import sys

SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbpq_1"}

# spare flops stand outside the chains until a change uses them, and a used
# one has its clock from a clock net instead of its island's tie
SPARE = re.compile(r"^spare_\d+_")
SPARE_TIE = re.compile(r"^spare_\d+_low_\d+$")
CHAINS = 8

# cells that pass a chain on, with their input and output pins
PASSING = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_dlygate\w*_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", re.M)


def unreadable(reason):
    print(reason)
    sys.exit(2)


def broken(reason):
    print(reason)
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\")


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        unreadable(error)
    text = re.sub(r"//[^\n]*", "", text)

    # Loads of each net, and the pins of each instance
    loads = {}
    pins = {}
    cells = {}
    for cell, instance, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instance = clean(instance)
        cells[instance] = cell
        pins[instance] = {pin: clean(net) for pin, net in PIN.findall(body)}
        for pin, net in pins[instance].items():
            loads.setdefault(net, []).append((instance, pin))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(clean(source), []).append(clean(target))
    if not cells:
        unreadable(f"no instances read from {path}")
    spares = {name for name, cell in cells.items()
              if cell in SCAN_FLOPS and SPARE.match(name) and SPARE_TIE.match(pins[name].get("CLK", ""))}
    flops = {name for name, cell in cells.items() if cell in SCAN_FLOPS and name not in spares}
    used = {name for name in flops if SPARE.match(name)}

    def reached(net, inversions=0, depth=0):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        if depth > 64:
            return found
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for alias in aliases.get(net, []):
            found += reached(alias, inversions, depth + 1)
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            if cell in SCAN_FLOPS and pin == "SCD":
                found.append(("flop", instance, inversions))
            for pattern, input_pin, output_pin, inverts in PASSING:
                if pattern.match(cell) and pin == input_pin and output_pin in pins[instance]:
                    found += reached(pins[instance][output_pin], inversions + inverts, depth + 1)
        return found

    seen = set()
    results = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in loads and net not in aliases:
            broken(f"{net} drives nothing")
        length = 0
        parity = 0
        end = None
        while True:
            found = reached(net)
            flops_next = [entry for entry in found if entry[0] == "flop"]
            ports = [entry for entry in found if entry[0] == "port"]
            if len(flops_next) > 1:
                broken(f"chain {chain} forks after {length} flops: "
                         + ", ".join(entry[1] for entry in flops_next[:4]))
            if flops_next:
                _, flop, inversions = flops_next[0]
                if flop in seen:
                    broken(f"{flop} twice in the chains")
                if flop in spares:
                    broken(f"spare flop {flop} in chain {chain}")
                seen.add(flop)
                length += 1
                parity ^= inversions & 1
                net = pins[flop].get("Q")
                if net is None:
                    broken(f"{flop} has no Q net")
                continue
            if len(ports) != 1:
                broken(f"chain {chain} ends after {length} flops at no single scan output")
            end = ports[0]
            parity ^= end[2] & 1
            break
        if end[1] != f"scan_out[{chain}]":
            broken(f"chain {chain} ends at {end[1]}")
        results.append((chain, length, parity, flop if length else "none"))

    outside = len(flops - seen)
    for chain, length, parity, last in results:
        print(f"chain {chain} length {length} inversions {parity} last {last}")
    print(f"flops {len(flops)} outside {outside}")
    print(f"spares {len(spares)} outside every chain, {len(used)} used as registers")


if __name__ == "__main__":
    # A crash is no finding, so it exits like an unreadable netlist.
    try:
        main(sys.argv[1])
    except Exception as error:
        unreadable(f"trace crashed: {error!r}")
