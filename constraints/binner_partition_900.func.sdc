# functional mode of the 900 MHz grade: the constraints of binner_partition
# at a clk period of 1111 ps
set clk_period 1111

# raster link ready
# The top times the ready through the partition's timing model. In release
# 1.1 the model's setup arc at the slow corner lay about 50 ps above the
# partition's own timing of the same paths, and the top's two hold cells on
# each ready took about 60 ps more, so at 900 MHz the top read -46.6 ps.
# The partition therefore takes the ready 650 ps into the cycle: the top's
# 470 ps, about 60 ps of its port buffer, hold cells and wire, and 120 ps
# for the model's excess and the top's margin. The minimum stays 0, and the
# top keeps the hold cells on the ready.
set ready_delay {650 0}

source [file join [file dirname [info script]] binner_partition.func.sdc]
