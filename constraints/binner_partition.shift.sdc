set constraints [file dirname [info script]]

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en is held high in shift mode, which opens every clock gate and
# selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints derates.sdc]
source [file join $constraints memories.sdc]

# the tester takes 30% of the 10 ns shift cycle on each side of the chains
set scan_delay 3000
source [file join $constraints binner_partition.ports.sdc]
