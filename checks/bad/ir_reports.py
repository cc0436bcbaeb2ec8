#!/usr/bin/env python3
import json
import os
import sys

# a partition within its share, a top over its own, and a top run that
# gives no figure at all
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
reports = {
    "partition": {"verdict": "FAIL", "figures": {"ir_drop_pct": 0.8}},
    "top_over": {"verdict": "FAIL", "figures": {"ir_drop_pct": 2.4}},
    "top_missing": {"verdict": "FAIL", "figures": {"power_mw": 900.0}},
}
for name, report in reports.items():
    with open(os.path.join(folder, f"{name}.json"), "w") as file:
        json.dump(report, file)
