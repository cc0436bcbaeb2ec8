#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import read

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "other"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MIN_RVT_PCT = 30.0


def kit_lists(path):
    lists = {}
    with open(path) as file:
        for line in file:
            if " := " in line:
                name, value = line.split(" := ", 1)
                lists[name.strip()] = value.split()
    return lists


def check_kit(path):
    try:
        lists = kit_lists(path)
    except OSError as error:
        print(f"FAIL vt_kit: cannot read {error}")
        return 1
    status = 0
    print(f"library set of {path}: Vt flavours {' '.join(lists.get('KIT_VTS', ['none']))}")
    for name in ("SLOW_LIBS", "TYPICAL_LIBS", "FAST_LIBS", "CELL_LEFS", "CELL_GDS", "CELL_MODELS"):
        files = lists.get(name)
        if not files:
            print(f"FAIL vt_kit {name}: missing from {path}")
            status = 1
            continue
        flavours = {}
        for file in files:
            tail = file.rsplit("/", 1)[-1]
            found = re.search(r"_(RVT|LVT|SLVT|SRAM)_|_28_(R|L|SL|SRAM)_|_(SL|SLVT)\b", tail)
            flavour = "unknown"
            if found:
                flavour = found.group(1) or NAMES.get(found.group(2), found.group(2)) or "SLVT"
            flavours.setdefault(flavour, []).append(tail)
        summary = ", ".join(f"{flavour} {len(tails)}" for flavour, tails in sorted(flavours.items()))
        bad = [tail for flavour, tails in flavours.items() if flavour not in ("RVT", "LVT") for tail in tails]
        if bad:
            status = 1
            print(f"FAIL vt_kit {name}: {summary}; not RVT or LVT: {' '.join(bad)}")
        else:
            print(f"PASS vt_kit {name}: {summary}")
    return status


def count(path, top):
    modules = read([path])
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0, "other": 0, "physical": 0, "macros": 0}
    slvt = []
    for cell, name, pins in modules[top].instances:
        flavour = FLAVOUR.search(cell)
        if PHYSICAL.match(cell):
            counts["physical"] += 1
        elif flavour:
            kind = NAMES[flavour.group(1)]
            counts[kind] += 1
            if kind == "SLVT":
                slvt.append(name)
        elif cell in modules:
            raise ValueError(f"{path}: {top} holds module {cell}, which is not flattened")
        else:
            counts["macros"] += 1
    return counts, slvt


def check_netlist(label, path, top):
    try:
        counts, slvt = count(path, top)
    except (OSError, ValueError) as error:
        print(f"FAIL vt_mix {label}: cannot read {error}")
        return 1
    cells = counts["RVT"] + counts["LVT"] + counts["SLVT"] + counts["other"]
    if cells == 0:
        print(f"FAIL vt_mix {label}: no standard cells in {path}")
        return 1
    share = 100.0 * counts["RVT"] / cells
    line = (f"{label}: {cells} standard cells, RVT {counts['RVT']} ({share:.1f}%), LVT {counts['LVT']} "
            f"({100.0 * counts['LVT'] / cells:.1f}%), SLVT {counts['SLVT']}, other {counts['other']}; "
            f"{counts['physical']} tap, fill and decap cells and {counts['macros']} macros and blocks not counted")
    faults = []
    if counts["SLVT"]:
        faults.append(f"SLVT instances {' '.join(slvt[:5])}")
    if share < MIN_RVT_PCT:
        faults.append(f"RVT under {MIN_RVT_PCT:.0f}%")
    if faults:
        print(f"FAIL vt_mix {line}; {', '.join(faults)}")
        return 1
    print(f"PASS vt_mix {line}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("netlist", nargs="+", help="LABEL=TOP=PATH")
    args = parser.parse_args()
    status = check_kit(args.kit)
    for item in args.netlist:
        label, top, path = item.split("=", 2)
        status |= check_netlist(label, path, top)
    return status


if __name__ == "__main__":
    sys.exit(main())
