set constraints [file dirname [info script]]

# core clock
# 1176 ps (850 MHz); the constraints of the 900 MHz grade set clk_period
# to 1111 ps before they read this file
if {![info exists clk_period]} {
    set clk_period 1176
}
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# The chip's divider drives axi_clk at half the core rate, with rising edges
# aligned to clk. The divider is outside the block, so the clock is derived
# from clk at its own port, and the timer finds no path between the two
# ports. Its latency is counted from that port, like clk's.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en is held low in functional mode, which keeps the clock gates
# under their enables and the scan flops on their data inputs
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints derates.sdc]

# scan ports carry no data in functional mode and get a nominal budget
set scan_delay 235
source [file join $constraints binner.ports.sdc]
