#!/usr/bin/env python3
import sys

# the geometry ready flop loses its reset, so geom_ready stays unknown
# until the skid logic has left reset
source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()
line = "      ready <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit(f"{source}: the ready reset line is not found exactly once")
with open(target, "w") as file:
    file.write(text.replace(line, ""))
