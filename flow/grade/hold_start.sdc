# release 1.3's functional constraints of the grade's partition, for the
# release 1.4 start record: the spine and the reset with a minimum input
# delay of 0 ps and no transition limit of the design, as release 1.3 had
# them
set spine_min_delay 0
set reset_min_delay 0
set max_transition_limit 0
source constraints/binner_partition_900.func.sdc
