# functional mode of the 900 MHz grade: the constraints of binner_partition
# at a clk period of 1111 ps
set clk_period 1111

# raster link ready
# The top times the ready through the partition's timing model, whose setup
# arc at the slow corner was about 50 ps above the partition's own timing of
# the same paths in release 1.1, and at 900 MHz that leaves no room for the
# top's hold cells on the ready. The partition therefore takes the ready
# 650 ps into the cycle (the top's 470 ps, 30 ps of its port buffer and wire,
# and 150 ps for the model's excess and the top's margin), and owns its hold:
# the ready may arrive 30 ps before the partition's mean clock arrival, so
# the hold cells sit on the short branches inside the partition rather than
# on the top's wire, which every branch shares.
set ready_delay {650 0}

source [file join [file dirname [info script]] binner_partition.func.sdc]
