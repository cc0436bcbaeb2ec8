#!/usr/bin/env python3
# a partition netlist with 1,600 more hold cells, each a delay cell on a net
# of its own
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head, found, tail = text.rpartition("endmodule")
if not found:
    sys.exit(f"no endmodule in {source}")
extra = "".join(f" HB1xp67_ASAP7_75t_R hold_extra_{index} (.A(hold_extra_net_{index}));\n" for index in range(1600))
open(target, "w").write(head + extra + found + tail)
