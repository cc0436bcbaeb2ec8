import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="gate and diffusion area of each signal pin of the kit's cells, from their layouts")
parser.add_argument("--lef", action="append", required=True, help="a cell LEF, for the pins and their directions")
parser.add_argument("--gds", action="append", required=True, help="the layouts of the same cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit's LEFs carry no antenna figures, so they are measured in the
# layouts: the gate area of a pin is its poly over active, the diffusion
# area the active beside the gates that its local interconnect touches.
GATE = (7, 0)
GATE_CUT = (10, 0)
ACTIVE = (11, 0)
GATE_INTERCONNECT = (16, 0)
DIFFUSION_INTERCONNECT = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
PIN_LABELS = [(19, 251), (20, 251)]

pins = {}
for path in args.lef:
    with open(path) as stream:
        text = stream.read()
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", macro.group(2), re.S | re.M):
            use = re.search(r"USE (\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            pins.setdefault(macro.group(1), {})[pin.group(1)] = direction.group(1) if direction else "INPUT"

lines = []
faults = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    area_unit = layout.dbu * layout.dbu
    for cell in layout.each_cell():
        if cell.name not in pins:
            continue
        extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        layer = lambda pair, name: extraction.make_layer(layout.layer(*pair), name)
        gate = layer(GATE, "gate")
        active = layer(ACTIVE, "active")

        # cut gate lines, and source and drain beside them
        poly = gate - layer(GATE_CUT, "gate_cut")
        extraction.register(poly, "poly")
        diffusion = active - gate
        extraction.register(diffusion, "diffusion")

        lig = layer(GATE_INTERCONNECT, "lig")
        lisd = layer(DIFFUSION_INTERCONNECT, "lisd")
        v0 = layer(V0, "v0")
        m1 = layer(M1, "m1")
        v1 = layer(V1, "v1")
        m2 = layer(M2, "m2")
        for conductor in [poly, diffusion, lig, lisd, v0, m1, v1, m2]:
            extraction.connect(conductor)
        for lower, upper in [(poly, lig), (diffusion, lisd), (lig, v0), (lisd, v0), (v0, m1), (m1, v1), (v1, m2)]:
            extraction.connect(lower, upper)
        for pair, metal in zip(PIN_LABELS, [m1, m2]):
            extraction.connect(metal, extraction.make_text_layer(layout.layer(*pair), f"label_{pair[0]}"))
        extraction.extract_netlist()

        circuit = extraction.netlist().circuit_by_name(cell.name)
        nets = {net.name: net for net in circuit.each_net() if net.name}
        for pin, direction in sorted(pins[cell.name].items()):
            if pin not in nets:
                faults.append(f"{cell.name} {pin}: no labelled net in {path}")
                continue
            gate_area = (extraction.shapes_of_net(nets[pin], poly, True) & active).area() * area_unit
            diffusion_area = extraction.shapes_of_net(nets[pin], diffusion, True).area() * area_unit
            if direction == "INPUT" and (gate_area <= 0 or diffusion_area > 0):
                faults.append(f"{cell.name} {pin}: input with gate {gate_area:.6f} and diffusion {diffusion_area:.6f} um2")
            if direction == "OUTPUT" and diffusion_area <= 0:
                faults.append(f"{cell.name} {pin}: output without diffusion")
            lines.append(f"{cell.name} {pin} {direction} {gate_area:.6f} {diffusion_area:.6f}")

measured = {line.split()[0] for line in lines}
faults += [f"{name}: no layout" for name in sorted(set(pins) - measured)]
if faults:
    for fault in faults[:10]:
        print(f"cell_antenna: {fault}", file=sys.stderr)
    sys.exit(f"cell_antenna: {len(faults)} faulty pins or cells")

with open(args.out, "w") as stream:
    stream.write("# cell pin direction gate_um2 diffusion_um2, measured by flow/handoff/cell_antenna.py\n")
    stream.write("\n".join(lines) + "\n")
print(f"cell_antenna: {args.out}, {len(lines)} pins of {len(measured)} cells")
