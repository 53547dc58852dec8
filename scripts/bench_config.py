#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_config.py
# Sign-off bench configuration for one core clock
# ----------------------------------------------------------------------------
"""Usage: bench_config.py [--draws RUN COUNT PER ARGS] KHZ LIMITS OUT_DIR [RTL_DIR]

Writes OUT_DIR/design.json from design.json and OUT_DIR/config.toml from
signoff/carrier_sync.toml. The core clock's period is 1e6/KHZ ns rounded
down to 0.1 ps, as in the limits, every bench run is given +core_khz=KHZ,
and the configuration includes LIMITS. With RTL_DIR, the design's files
under rtl/ are taken from that folder instead. With --draws, the bench
runs are instead COUNT/PER runs of RUN, which take draws 0 to COUNT-1 in
groups of PER (+draw=N +draws=PER), each with the plusargs ARGS ('' for
none).
"""

import json
import math
import re
import sys


def main(argv):
    draws = None
    if len(argv) > 1 and argv[1] == "--draws":
        if (len(argv) < 6 or not argv[3].isdigit() or not argv[4].isdigit() or int(argv[4]) < 1
                or int(argv[3]) < 1 or int(argv[3]) % int(argv[4])):
            print(__doc__.strip())
            return 2
        draws = (argv[2], int(argv[3]), int(argv[4]), argv[5].strip())
        argv = argv[:1] + argv[6:]
    if len(argv) not in (4, 5):
        print(__doc__.strip())
        return 2
    khz = int(argv[1])
    limits = argv[2]
    out_dir = argv[3].rstrip("/")
    rtl_dir = argv[4].rstrip("/") if len(argv) == 5 else None

    with open("design.json") as handle:
        design = json.load(handle)
    period = math.floor(1.0e10 / khz) / 10000.0
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
    if draws:
        run, count, per, extra = draws
        design["bench"]["plusargs"] = [" ".join(filter(None, [f"+test={run}", f"+draw={n}", f"+draws={per}", extra]))
                                       for n in range(0, count, per)]
    design["bench"]["plusargs"] = [f"{entry} +core_khz={khz}" for entry in design["bench"]["plusargs"]]
    if rtl_dir:
        design["files"] = [rtl_dir + name[3:] if name.startswith("rtl/") else name for name in design["files"]]
    with open(f"{out_dir}/design.json", "w") as handle:
        json.dump(design, handle, indent=2)

    with open("signoff/carrier_sync.toml") as handle:
        text = handle.read()
    text, includes = re.subn(r'^include *=.*$', f'include = "{limits}"', text, count=1, flags=re.M)
    text, designs = re.subn(r'^design *=.*$', f'design  = "{out_dir}/design.json"', text, count=1, flags=re.M)
    if includes != 1 or designs != 1:
        print("bench_config: signoff/carrier_sync.toml has no include or design line")
        return 1
    with open(f"{out_dir}/config.toml", "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
