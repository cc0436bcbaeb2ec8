# shift mode of the 900 MHz grade: the same clocks as at 850 MHz, since the
# tester shifts at 100 MHz in either grade, and the functional ports keep
# the grade's budgets, the raster link ready's and the earliest arrivals of
# the spine and the reset among them (see the grade's functional
# constraints)
set ready_delay {650 0}
set spine_min_delay 5
set reset_min_delay 15
source [file join [file dirname [info script]] binner_partition.shift.sdc]
