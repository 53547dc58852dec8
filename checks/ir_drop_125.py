#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_drop_125.py
# Static drop at 1.25 times workload power, per supply net
# ----------------------------------------------------------------------------

# Usage: checks/ir_drop_125.py REPORT_JSON. Static drop is linear in the
# current, so each net's drop at workload power is scaled by 1.25.
# Exit 0 pass, 1 over the limit, 2 the check could not run.

import json
import re
import sys

NETS = ("VDD", "VSS")
SCALE = 1.25
LIMIT_PCT = 2.0
name = "ir_drop_125"


def cannot_run(reason):
    print(f"FAIL {name}: cannot run: {reason}")
    sys.exit(2)


def main(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        cannot_run(f"{path}: {error}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        cannot_run(f"no ir check in {path} (not run: {', '.join(report.get('not_run', [])) or 'none'})")

    drops = {}
    for item in ir.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not found:
            continue
        if item.get("status") == "error":
            cannot_run(f"sign-off could not measure {item['name']}: {item.get('text')}")
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            cannot_run(f"unparsed {item['name']}: {item.get('text')!r}")
        drops[found.group(1)] = (float(value.group(1)), item.get("text", ""))
    missing = [net for net in NETS if net not in drops]
    if missing:
        cannot_run(f"no drop of {', '.join(missing)} in {path}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(figure - max(share for share, _ in drops.values())) > 1e-3 * max(1.0, figure):
        cannot_run(f"the figure ir_drop_pct ({figure}) is not the worst net's drop")

    lines = []
    over = []
    for net in NETS:
        share, text = drops[net]
        scaled = SCALE * share
        where = text.split("), ", 1)[-1]
        lines.append(f"{net} {scaled:.3f}% ({share:.4g}% at workload power, {where})")
        if scaled > LIMIT_PCT:
            over.append(net)
    if over:
        print(f"FAIL {name}: over {LIMIT_PCT:g}% at {SCALE:g} times workload power: " + "; ".join(lines))
        sys.exit(1)
    print(f"PASS {name}: at {SCALE:g} times workload power, " + "; ".join(lines) + f" (limit {LIMIT_PCT:g}%)")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        cannot_run("usage: ir_drop_125.py REPORT_JSON")
    try:
        main(sys.argv[1])
    except SystemExit:
        raise
    except Exception as error:
        cannot_run(f"crashed: {error!r}")
