# functional mode of the 900 MHz grade: the constraints of binner at a clk
# period of 1111 ps, axi_clk derived from it at half the rate
set clk_period 1111
source [file join [file dirname [info script]] binner.func.sdc]

# clock phase window
# The chip may deliver axi_clk up to 38 ps after clk and up to 39 ps before
# it at the block's pins. A lag takes from the setup of paths from axi_clk
# to clk and from the hold of paths from clk to axi_clk, a lead from the
# other two, so each crossing carries the window in its uncertainty, on top
# of the 35 ps of setup and 8 ps of hold of every path.
set_clock_uncertainty -setup [expr {35 + 38}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + 38}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {35 + 39}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + 39}] -from [get_clocks axi_clk] -to [get_clocks clk]
