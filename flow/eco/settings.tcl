# hold of the change's registers at the fast corner, in ps
# The crossings between clk and axi_clk keep the 38.3 and 39.9 ps that the
# integration notes give as the clocks' phase limits, with room for the
# sign-off parasitics.
set eco_hold_target 46
set eco_hold_cell HB4xp67_ASAP7_75t_R
set eco_hold_cells_max 6
