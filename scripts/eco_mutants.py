#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_mutants.py
# The patched testbench against written mutants of a change's new lines
# ----------------------------------------------------------------------------
"""Usage: eco_mutants.py [--no-baseline] MUTANTS SRC CONFIG OUT JOBS

MUTANTS is a TOML file of [[mutant]] tables, each with a name, what it
does, a file of the patched RTL and an old text that occurs in it exactly
once, and the new text that replaces it. SRC is the folder of the patched
copies (rtl/, tb/, model/ and design.json), CONFIG the change's sign-off
configuration. Each mutant is written to OUT/NAME/rtl and the sign-off
command's bench check runs on it with the patched testbench and model.

A mutant is caught when the bench check fails with at least one run that
the testbench itself failed ('BENCH FAIL (N errors)'). A bench that passes
leaves the mutant alive; one that fails without such a run (a source that
does not compile, a crash, a time-out) leaves it undecided. The script
fails unless the unmutated copies pass first (left out with --no-baseline)
and every mutant is caught. A mutant whose old text does not occur exactly
once stops the script before any run.
"""

import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

KEYS = ("name", "what", "file", "old", "new")
RUN_FAIL = re.compile(r"^\s+fail (run/\S+): BENCH FAIL \((\d+) errors?\)")


def fail(reason):
    print(f"FAIL eco_mutants: {reason}")
    sys.exit(1)


def read_mutants(path, src):
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as err:
        fail(f"cannot read {path}: {err}")
    mutants = data.get("mutant", [])
    if not mutants:
        fail(f"no [[mutant]] in {path}")
    names = set()
    for m in mutants:
        missing = [k for k in KEYS if not isinstance(m.get(k), str)]
        if missing:
            fail(f"mutant {m.get('name', '?')} lacks {', '.join(missing)}")
        if not re.fullmatch(r"[a-z0-9_]+", m["name"]) or m["name"] in names:
            fail(f"mutant name {m['name']!r} is not a new lower-case word")
        names.add(m["name"])
        if not m["file"].startswith("rtl/"):
            fail(f"mutant {m['name']}: {m['file']} is not in rtl/")
        text = (Path(src) / m["file"]).read_text()
        count = text.count(m["old"])
        if count != 1:
            fail(f"mutant {m['name']}: its old text occurs {count} times in {m['file']}, not once")
        if m["old"] == m["new"]:
            fail(f"mutant {m['name']}: new text equals the old")
    return mutants


def write_design(src, out, rtl_dir):
    """design.json of the patched copies, its RTL taken from rtl_dir."""
    design = json.loads((Path(src) / "design.json").read_text())
    prefix = f"{src}/rtl/"
    files = []
    for name in design["files"]:
        if not name.startswith(prefix):
            fail(f"design file {name} lies outside {prefix}")
        files.append(f"{rtl_dir}/{name[len(prefix):]}")
    design["files"] = files
    (Path(out) / "design.json").write_text(json.dumps(design, indent=2) + "\n")


def write_config(config, out):
    text = Path(config).read_text()
    new, count = re.subn(r'(?m)^design *=.*$', f'design = "{out}/design.json"', text)
    if count != 1:
        fail(f"{config} has {count} design lines, not one")
    (Path(out) / "config.toml").write_text(new)


def run_bench(out, jobs):
    """The bench check on out/config.toml: 'pass', 'caught' or 'undecided'."""
    log = Path(out) / "bench.log"
    with open(log, "w") as handle:
        status = subprocess.run(["signoff", "run", f"{out}/config.toml", "--only", "bench",
                                 "--out", f"{out}/out", "-j", str(jobs)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    verdict = [l for l in lines if re.match(r"^(PASS|FAIL)\s+bench\s", l)]
    runs = [RUN_FAIL.match(l) for l in lines]
    runs = [m.group(1) + f" ({m.group(2)} errors)" for m in runs if m]
    if len(verdict) != 1:
        return "undecided", f"no bench verdict (exit {status}); see {log}"
    if verdict[0].startswith("PASS"):
        return ("pass", verdict[0].strip()) if status == 0 else ("undecided", f"exit {status} after {verdict[0].strip()}")
    if not runs:
        return "undecided", f"{verdict[0].strip()} with no run failed by the testbench; see {log}"
    return "caught", f"{len(runs)} runs failed: {', '.join(runs)}"


def main():
    args = sys.argv[1:]
    baseline = True
    if args and args[0] == "--no-baseline":
        baseline, args = False, args[1:]
    if len(args) != 5:
        sys.exit(__doc__)
    mutants_path, src, config, out, jobs = args
    src = src.rstrip("/")
    mutants = read_mutants(mutants_path, src)
    shutil.rmtree(out, ignore_errors=True)
    Path(out).mkdir(parents=True)

    if baseline:
        base = f"{out}/baseline"
        Path(base).mkdir()
        write_design(src, base, f"{src}/rtl")
        write_config(config, base)
        verdict, detail = run_bench(base, jobs)
        print(f"baseline (patched RTL): {verdict}: {detail}", flush=True)
        if verdict != "pass":
            fail("the patched RTL does not pass its own testbench, so no mutant can be judged")

    caught = 0
    for m in mutants:
        where = f"{out}/{m['name']}"
        shutil.copytree(f"{src}/rtl", f"{where}/rtl")
        path = Path(where) / m["file"]
        path.write_text(path.read_text().replace(m["old"], m["new"], 1))
        write_design(src, where, f"{where}/rtl")
        write_config(config, where)
        verdict, detail = run_bench(where, jobs)
        caught += verdict == "caught"
        word = {"caught": "caught", "pass": "ALIVE", "undecided": "UNDECIDED"}[verdict]
        print(f"{word:9s} {m['name']:22s} {m['what']}: {detail}", flush=True)

    line = f"{caught} of {len(mutants)} mutants of {Path(mutants_path).name} caught by the testbench"
    if caught != len(mutants):
        fail(line)
    print(f"PASS eco_mutants: {line}")


if __name__ == "__main__":
    main()
