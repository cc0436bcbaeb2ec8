#!/usr/bin/env python3
"""Copy sram_mask.sv with the read clock gate's test enable tied high."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = text.index("u_read_gate (")
pin = text.index(".scan_en   (scan_en)", gate)
text = text[:pin] + ".scan_en   (1'b1)   " + text[pin + len(".scan_en   (scan_en)"):]
open(target, "w").write(text)
