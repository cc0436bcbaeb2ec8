# shift mode of the 900 MHz grade: the same clocks as at 850 MHz, since the
# tester shifts at 100 MHz in either grade, and the functional ports keep
# the grade's budgets, the raster link ready's among them (see the grade's
# functional constraints)
set ready_delay {650 0}
source [file join [file dirname [info script]] binner_partition.shift.sdc]
