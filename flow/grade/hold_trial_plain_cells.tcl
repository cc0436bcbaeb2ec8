# release 1.4 trial: release 1.3's partition flow with the delay cells freed
# for hold, split where a chain is shared, and hold repaired on the plain
# timing (timed with release 1.3's budgets)
source flow/partition/settings.tcl
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_plain 1
