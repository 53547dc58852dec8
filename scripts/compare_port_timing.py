#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_timing.py
# Port slack of the views against sign-off's
# ----------------------------------------------------------------------------
"""Usage: compare_port_timing.py SIGNOFF_RUN VIEWS_DIR ROUTED_DEF TABLE [MODE_CORNER ...]

For each mode and corner, the views' constraints (carrier_sync_MODE_CORNER.sdc)
must give every port the input or output delays, clock, reference pin and
driving cell that the sign-off run read. The worst path to each endpoint is
then taken as the run lists it and as the views' read-back lists it in
work/ports_MODE_CORNER.tsv. A port's figure is
the least slack of those paths that start or end at it, late and early.
Every figure of the views must lie within 5 ps of sign-off's, and every
port with a figure on one side must have one on the other. The run must be
of the same routed DEF. The table of all figures, the largest difference
first, goes to TABLE. Exit 0 when all agree, 1 on a difference, 2 when the
comparison cannot run.
"""

import glob
import hashlib
import json
import os
import re
import sys

NAME = "compare_port_timing"
TOLERANCE = 0.005
MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "typ", "fast")
CHECKS = {"max": "setup", "min": "hold"}


def cannot_run(reason):
    print(f"FAIL {NAME}: cannot run: {reason}")
    sys.exit(2)


def add_figure(figures, name, side, slack):
    # Ports have no hierarchy separator, pins always have one.
    if "/" not in name:
        key = (name, side)
        figures[key] = min(figures.get(key, slack), slack)


def signoff_figures(path):
    figures = {}
    rows = 0
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) != 7 or words[1] not in CHECKS:
                cannot_run(f"{path}: unparsed slack row: {line.strip()}")
            slack = float(words[4])
            add_figure(figures, words[5], words[1], slack)
            add_figure(figures, words[6], words[1], slack)
            rows += 1
    if not rows:
        cannot_run(f"{path} lists no slack")
    return figures


def views_figures(path):
    figures = {}
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != 4 or words[0] not in CHECKS:
                cannot_run(f"{path}: unparsed row: {line.strip()}")
            slack = float(words[1])
            add_figure(figures, words[2], words[0], slack)
            add_figure(figures, words[3], words[0], slack)
    if not figures:
        cannot_run(f"{path} lists no port")
    return figures


def names(command, line):
    """Object names of each [COMMAND {name}] or [COMMAND name] in a line"""
    return [braced or bare for braced, bare in re.findall(r"\[" + command + r" (?:\{([^}]*)\}|([^\s\]]+))\]", line)]


def port_budgets(path):
    """{(command, port, side, clock, reference): delay} and
    {port: driving cell} of an SDC as the timer writes it."""
    budgets = {}
    drivers = {}
    with open(path) as sdc:
        for line in sdc:
            words = line.split()
            if not words or words[0] not in ("set_input_delay", "set_output_delay", "set_driving_cell"):
                continue
            ports = names("get_ports", line)
            if not ports:
                cannot_run(f"{path}: no port in: {line.strip()}")
            if words[0] == "set_driving_cell":
                cell = re.search(r"-lib_cell (\S+).*-pin \{?(\w+)\}?", line)
                if not cell:
                    cannot_run(f"{path}: unparsed driving cell: {line.strip()}")
                for port in ports:
                    drivers[port] = " ".join(cell.groups())
                continue
            clock = names("get_clocks", line)
            reference = names("get_pins", line)
            side = "max" if " -max" in line else "min" if " -min" in line else "both"
            edge = "fall" if " -clock_fall" in line else "rise"
            key = (words[0], ports[0], side, " ".join(clock), edge, " ".join(reference))
            budgets[key] = float(words[1])
    return budgets, drivers


def compare_budgets(views_sdc, signoff_sdc, mode, corner, findings):
    views, views_drivers = port_budgets(views_sdc)
    signoff, signoff_drivers = port_budgets(signoff_sdc)
    if not signoff:
        cannot_run(f"{signoff_sdc} sets no port delay")
    for key in sorted(set(views) | set(signoff)):
        command, port = key[0], key[1]
        where = f"{port} {command.split('_')[1]} {key[2]} delay {mode} {corner}"
        if key not in views:
            findings.append(f"{where}: missing in the views or on another clock or reference pin")
        elif key not in signoff:
            findings.append(f"{where}: not at sign-off, against {key[3]} {key[5]}")
        elif abs(views[key] - signoff[key]) > 5e-5:
            findings.append(f"{where}: {views[key]} ns against {signoff[key]} ns at sign-off")
    for port in sorted(set(views_drivers) | set(signoff_drivers)):
        if views_drivers.get(port) != signoff_drivers.get(port):
            findings.append(f"{port} driving cell {mode} {corner}: {views_drivers.get(port)} against "
                            f"{signoff_drivers.get(port)} at sign-off")
    return len({key[1] for key in signoff})


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 5:
        cannot_run("give SIGNOFF_RUN VIEWS_DIR ROUTED_DEF TABLE [MODE_CORNER ...]")
    run, views_dir, routed_def, table_path = sys.argv[1:5]
    cases = sys.argv[5:] or [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]

    # The run must have timed this layout.
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path) or not os.path.isfile(routed_def):
        cannot_run(f"no {report_path} or no {routed_def}")
    with open(report_path) as report:
        inputs = json.load(report).get("inputs", {})
    if sha256(routed_def) not in inputs.values():
        cannot_run(f"the sign-off run {run} is not of {routed_def}")

    rows = []
    findings = []
    budget_findings = []
    ports = set()
    budgeted = set()
    for case in cases:
        mode, corner = case.rsplit("_", 1)
        folders = glob.glob(os.path.join(run, "timing", mode, f"{corner}_*"))
        if len(folders) != 1:
            cannot_run(f"sign-off run has {len(folders)} folders of {mode} at the {corner} corner")
        views_sdc = os.path.join(views_dir, f"carrier_sync_{case}.sdc")
        views_path = os.path.join(views_dir, "work", f"ports_{case}.tsv")
        for path in (views_sdc, views_path, os.path.join(folders[0], "effective.sdc"), os.path.join(folders[0], "sta.tsv")):
            if not os.path.isfile(path):
                cannot_run(f"no {path}")
        budgeted.add(compare_budgets(views_sdc, os.path.join(folders[0], "effective.sdc"), mode, corner,
                                     budget_findings))
        signoff = signoff_figures(os.path.join(folders[0], "sta.tsv"))
        views = views_figures(views_path)
        for key in sorted(set(signoff) | set(views)):
            port, side = key
            ports.add(port)
            if key not in views:
                findings.append(f"{port} {CHECKS[side]} {mode} {corner}: no figure in the views")
                continue
            if key not in signoff:
                findings.append(f"{port} {CHECKS[side]} {mode} {corner}: no figure at sign-off")
                continue
            difference = views[key] - signoff[key]
            rows.append((abs(difference), port, corner, mode, CHECKS[side], signoff[key], views[key], difference))
            if abs(difference) > TOLERANCE + 5e-7:
                findings.append(f"{port} {CHECKS[side]} {mode} {corner}: {views[key]:+.4f} ns against "
                                f"{signoff[key]:+.4f} ns at sign-off")
    if not rows:
        cannot_run("no port figure to compare")

    rows.sort(key=lambda row: (-row[0], row[1], row[2], row[3], row[4]))
    with open(table_path, "w") as table:
        table.write("port\tcorner\tmode\tcheck\tsignoff_ns\tviews_ns\tdifference_ps\n")
        for _, port, corner, mode, check, signoff, views, difference in rows:
            table.write(f"{port}\t{corner}\t{mode}\t{check}\t{signoff:.4f}\t{views:.4f}\t{difference * 1000:+.1f}\n")

    worst = rows[0]
    if findings or budget_findings:
        print(f"FAIL {NAME}: {len(budget_findings)} port budgets differ from sign-off's, and {len(findings)} of "
              f"{len(rows)} slack figures are off by more than {TOLERANCE * 1000:.0f} ps or missing: "
              + "; ".join(budget_findings[:3] + findings[:3]))
        sys.exit(1)
    print(f"PASS {NAME}: in {len(cases)} sessions of a mode at a corner, the budgets of {max(budgeted)} ports as "
          f"sign-off read them, and {len(rows)} slack figures of {len(ports)} ports within "
          f"{TOLERANCE * 1000:.0f} ps of sign-off's, worst {worst[7] * 1000:+.1f} ps "
          f"({worst[1]} {worst[4]}, {worst[3]} at the {worst[2]} corner)")


if __name__ == "__main__":
    main()
