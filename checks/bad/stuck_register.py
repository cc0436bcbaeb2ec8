"""Write a copy of a netlist in which one register's D pin is tied low."""

import re
import sys

source, register, target = sys.argv[1:4]
with open(source) as file:
    text = file.read()

# the instance name is escaped and ends in the synthesis suffix of the register
pattern = re.compile(r"(\\" + re.escape(register) + r"\$\S*\s*\((?:[^;]*?))\.D\(([^()]*)\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + ".D(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"stuck_register: no register {register} with a D pin in {source}")
with open(target, "w") as file:
    file.write(text)
print(f"stuck_register: {register} D tied low in {target}")
