set constraints [file dirname [info script]]

# shift clocks
# The tester drives both clock ports at 100 MHz in phase during shift, so
# axi_clk is a clock of its own here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is held high in shift mode, which opens every clock gate and
# selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints derates.sdc]

# the tester takes 30% of the 10 ns shift cycle on each side of the chains
set scan_delay 3000
source [file join $constraints binner.ports.sdc]
