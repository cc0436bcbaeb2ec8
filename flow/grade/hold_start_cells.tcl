# settings of the release 1.4 start trial: release 1.3's clock tree stage
# with the kit's delay cells freed for its hold repair, and nothing else
# changed (aim on, no split of shared chains)
source flow/partition/settings.tcl
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_split 0
