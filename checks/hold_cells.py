#!/usr/bin/env python3
# The repair names its cells hold* and a change on a routed top its own
# *_hold_cell*, as the hold class scripts count them.
import argparse
import re
import sys

from netlist import read

PARTITION_MAX = 1500
BLOCK_MAX = 13000
HOLD_NAME = re.compile(r"^(hold|.*_hold_cell)")


def count(path, top):
    modules = read([path])
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    cells = 0
    masters = {}
    for cell, name, pins in modules[top].instances:
        if cell in modules:
            raise ValueError(f"{path}: {top} holds module {cell}, which is not flattened")
        if HOLD_NAME.match(name):
            cells += 1
            master = re.sub(r"_ASAP7_75t_[RL]$", "", cell)
            masters[master] = masters.get(master, 0) + 1
    return cells, masters


def main():
    parser = argparse.ArgumentParser(description="hold cells of the 900 MHz grade against release 1.4's bars")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()
    status = 0
    figures = {}
    for label, path, module in (("partition", args.partition, "binner_partition"), ("top", args.top, "binner")):
        try:
            cells, masters = count(path, module)
        except (OSError, ValueError) as error:
            print(f"FAIL hold_cells {label}: cannot read {error}")
            return 1
        figures[label] = cells
        detail = ", ".join(f"{master} {number}" for master, number in sorted(masters.items()))
        print(f"hold_cells {label}: {cells} in {path} ({detail or 'none'})")
    partition = figures["partition"]
    block = args.copies * partition + figures["top"]
    if partition > PARTITION_MAX:
        print(f"FAIL hold_cells partition: {partition} hold cells, over the bar of {PARTITION_MAX}")
        status = 1
    else:
        print(f"PASS hold_cells partition: {partition} hold cells, bar {PARTITION_MAX}")
    if block > BLOCK_MAX:
        print(f"FAIL hold_cells block: {block} hold cells ({args.copies} x {partition} + {figures['top']}), "
              f"over the bar of {BLOCK_MAX}")
        status = 1
    else:
        print(f"PASS hold_cells block: {block} hold cells ({args.copies} x {partition} + {figures['top']}), "
              f"bar {BLOCK_MAX}")
    return status


if __name__ == "__main__":
    sys.exit(main())
