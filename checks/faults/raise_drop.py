#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# raise_drop.py
# Copy of a sign-off report with a 1.7% drop on VDD
# ----------------------------------------------------------------------------

import json
import re
import sys

report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^\s*[0-9.eE+-]+ %", "1.7 %", item["text"])
shares = [float(item["text"].split()[0]) for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
report["figures"]["ir_drop_pct"] = max(shares)
json.dump(report, open(sys.argv[2], "w"), indent=1)
