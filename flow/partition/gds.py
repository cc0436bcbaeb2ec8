"""Stream a routed DEF to GDS, with the layouts of the kit's cells in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def kit_variables(path):
    """The variables that the kit's Tcl file sets, each as a list of words."""
    variables = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set (\w+) (?:\{(.*)\}|(\S+))\s*$", line)
            if match:
                value = match.group(2) if match.group(2) is not None else match.group(3)
                variables[match.group(1)] = value.split()
    return variables


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's Tcl file of views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty", action="append", default=[],
                        help="pattern of cells that may stay without layout")
    args = parser.parse_args()

    kit = kit_variables(args.kit)
    platform = kit["KIT_PLATFORM_DIR"][0]
    lefs = kit["TECH_LEF"] + kit["CELL_LEFS"] + kit["MACRO_LEFS"]

    # The technology's reader settings give the layer map. Its LEF paths
    # would count from the DEF's folder, so absolute ones replace them.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # LEF views of cells and macros are cleared, so that only the kit's
    # layouts fill them. Vias of the DEF keep their geometry.
    macros = lef_macros(lefs)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
    for gds in kit["CELL_GDS"]:
        layout.read(gds)

    used = set(top.called_cells())
    missing = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not any(re.fullmatch(pattern, cell.name) for pattern in args.empty):
            missing.append(cell.name)
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    unused = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and cell.cell_index() not in used]
    layout.delete_cells(unused)

    empty = sorted({layout.cell(index).name for index in used if layout.cell(index).is_empty()})
    print(f"top {top.name}, {len(used)} cells, without layout: {' '.join(empty) or 'none'}")
    # no time stamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
