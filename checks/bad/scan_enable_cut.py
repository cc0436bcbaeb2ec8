#!/usr/bin/env python3
import re
import sys

# one scan flop in the middle of the netlist loses its scan enable, so it
# captures its functional input during shift and breaks its chain
source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()
flops = [match for match in re.finditer(r"SDF[HL]x\d+_ASAP7_75t_[RL]\s[^;]*?\.SE\(([^)]*)\)", text, re.S)]
if len(flops) < 100:
    sys.exit(f"{source}: only {len(flops)} scan flops found")
victim = flops[len(flops) // 2]
start, end = victim.span(1)
with open(target, "w") as file:
    file.write(text[:start] + "1'b0" + text[end:])
print(f"scan enable of flop {len(flops) // 2} of {len(flops)} tied low")
