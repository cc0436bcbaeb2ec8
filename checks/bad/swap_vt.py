#!/usr/bin/env python3
import re
import sys

# ten cells go to SLVT and four in five of the rest to LVT, which breaks
# both Vt rules at once
source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*\w+?)_ASAP7_75t_R(\s)", re.M)
seen = 0


def swap(match):
    global seen
    if re.match(r"\s*(TAPCELL|FILLER|DECAP)", match.group(1)):
        return match.group(0)
    seen += 1
    if seen <= 10:
        flavour = "SL"
    elif seen % 5:
        flavour = "L"
    else:
        flavour = "R"
    return f"{match.group(1)}_ASAP7_75t_{flavour}{match.group(2)}"


with open(source) as file:
    text = pattern.sub(swap, file.read())
if seen < 100:
    sys.exit(f"{source}: only {seen} RVT cells found")
with open(target, "w") as file:
    file.write(text)
