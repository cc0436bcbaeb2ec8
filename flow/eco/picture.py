"""Picture of a change's cells among the base cells, from the changed DEF.

Base cells are grey, fillers are left out, and the change's cells are red
(logic and flip-flops) or orange (hold cells).
"""

import argparse
import re
import subprocess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--registers", default="u_axi_regs.clear_")
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, _ = match.groups()
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        name = name.replace("\\", "")
        kind = "base"
        if name.startswith(args.prefix) or name.startswith(args.registers):
            kind = "hold" if "_hold" in name else "new"
        width, height = sizes[master]
        cells.append((kind, int(x) / units, int(y) / units, width, height))

    changed = [cell for cell in cells if cell[0] != "base"]
    x0 = min(cell[1] for cell in changed) - args.margin
    y0 = min(cell[2] for cell in changed) - args.margin
    x1 = max(cell[1] + cell[3] for cell in changed) + args.margin
    y1 = max(cell[2] + cell[4] for cell in changed) + args.margin
    scale = 900 / (x1 - x0)
    colours = {"base": "#b0b0b0", "new": "#d01010", "hold": "#f08000"}
    shapes = []
    for kind in ("base", "new", "hold"):
        for cell_kind, x, y, width, height in cells:
            if cell_kind != kind or x + width < x0 or x > x1 or y + height < y0 or y > y1:
                continue
            shapes.append(f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - height) * scale:.1f}" '
                          f'width="{width * scale:.1f}" height="{height * scale:.1f}" fill="{colours[kind]}" '
                          f'stroke="#606060" stroke-width="0.3"/>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{(x1 - x0) * scale:.0f}" '
           f'height="{(y1 - y0) * scale:.0f}"><rect width="100%" height="100%" fill="white"/>'
           + "".join(shapes) + "</svg>")
    with open(args.out + ".svg", "w") as file:
        file.write(svg)
    subprocess.run(["convert", args.out + ".svg", "-colors", "16", args.out], check=True)
    print(f"picture: {len(changed)} changed cells in {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {args.out}")


if __name__ == "__main__":
    main()
