#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+USE\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\w+)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    with open(path) as file:
        inside = False
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                found = PIN.match(line)
                if found:
                    current = {"name": found.group(1), "use": found.group(2)} if found.group(2) == "SIGNAL" else None
                    if current:
                        pins.append(current)
                    continue
                if current is None:
                    continue
                if (layer := LAYER.search(line)) and "layer" not in current:
                    current["layer"] = layer.group(1)
                if placed := PLACED.search(line):
                    current["x"], current["y"] = int(placed.group(1)), int(placed.group(2))
    if units is None or die is None or not pins:
        raise ValueError(f"{path} gives no units, die or signal pins")
    unplaced = [pin["name"] for pin in pins if "x" not in pin or "layer" not in pin]
    if unplaced:
        raise ValueError(f"{len(unplaced)} pins without a place or layer, such as {unplaced[0]}")
    return units, die, pins


def edge_of(pin, die):
    if pin["x"] <= 100:
        return "west"
    if pin["x"] >= die[0] - 100:
        return "east"
    if pin["y"] >= die[1] - 100:
        return "north"
    if pin["y"] <= 100:
        return "south"
    raise ValueError(f"pin {pin['name']} is not on an edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        units, die, pins = read_pins(args.def_file)
        edges = {}
        for pin in pins:
            edges.setdefault(edge_of(pin, die), []).append(pin)
    except (OSError, ValueError) as error:
        print(f"FAIL pin_order: {error}")
        return 1

    # runs of one bus or port along each edge, west edge north to south,
    # north and south edges west to east
    for edge in ("west", "north", "south", "east"):
        along = "y" if edge in ("west", "east") else "x"
        order = sorted(edges.get(edge, []), key=lambda pin: -pin[along] if along == "y" else pin[along])
        groups = []
        for pin in order:
            bit = BIT.match(pin["name"])
            base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
            if groups and groups[-1]["base"] == base and index is not None and groups[-1]["last"] is not None \
                    and abs(index - groups[-1]["last"]) == 1 and pin["layer"] == groups[-1]["layer"]:
                groups[-1].update(last=index, end=pin[along], count=groups[-1]["count"] + 1)
            else:
                groups.append({"base": base, "first": index, "last": index, "start": pin[along], "end": pin[along],
                               "count": 1, "layer": pin["layer"]})
        print(f"{edge}: {len(order)} pins in {len(groups)} runs")
        for group in groups:
            name = group["base"] if group["first"] is None else f"{group['base']}[{group['first']}:{group['last']}]"
            print(f"  {name:28s} {group['count']:4d} pins  {group['layer']}  {along} {group['start'] / units:.3f} "
                  f"to {group['end'] / units:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
