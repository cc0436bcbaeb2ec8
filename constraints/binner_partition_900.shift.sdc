# shift mode of the 900 MHz grade: the same clocks as at 850 MHz, since the
# tester shifts at 100 MHz in either grade, and the functional ports keep
# the grade's budgets, the raster link ready's and the earliest arrivals of
# the spine and the reset among them (see the grade's functional
# constraints)
set ready_delay {650 0}
if {![info exists spine_min_delay]} {
    set spine_min_delay 5
}
if {![info exists reset_min_delay]} {
    set reset_min_delay 15
}
source [file join [file dirname [info script]] binner_partition.shift.sdc]

# SRAM input transition (release 1.4)
# The SRAM views state a default_max_transition of 227 ps, which the timer
# holds no input pin to, so neither repair nor sign-off saw the mask
# macros' write mask inputs, each net on all four macros behind an OR2x2,
# reach 240 ps at SS in the first build of release 1.4. A limit on the
# design holds every pin, the SRAM inputs among them, to the views' 227 ps;
# the cells' own limit is 320 ps. A session that has set
# max_transition_limit to 0 first leaves it out.
if {![info exists max_transition_limit]} {
    set max_transition_limit 227
}
if {$max_transition_limit > 0} {
    set_max_transition $max_transition_limit [current_design]
}
