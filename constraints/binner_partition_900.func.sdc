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

# earliest arrival of the spine and the reset (release 1.4)
# The spine (bcast_*) and the reset come from the top's own registers. In
# flat timing of release 1.3 across both levels, the earliest of them reached
# a partition pin 10.5 ps (spine) and 21.0 ps (reset) after the mean clock
# arrival at that partition's registers at the slow corner, and 14.3 and
# 21.5 ps at the fast corner. The minimum input delay is the lesser of the
# two corners less 5 ps, the few picoseconds by which flat timing reads
# hold worse than the partition's views, rounded down to 5 ps. partition_id
# is tied at the top and keeps the spine's. The top repairs its paths into
# these pins with the margin of its own input ports, and flat timing checks
# them. The specification derives these values (900 MHz grade, partition
# input budgets). A session that has set them before reading this file
# keeps its own values, as the release 1.4 start record does to time
# release 1.3's budgets of 0 ps.
if {![info exists spine_min_delay]} {
    set spine_min_delay 5
}
if {![info exists reset_min_delay]} {
    set reset_min_delay 15
}

source [file join [file dirname [info script]] binner_partition.func.sdc]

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
