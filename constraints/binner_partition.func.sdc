set constraints [file dirname [info script]]

# core clock
# 1176 ps (850 MHz); the constraints of the 900 MHz grade set clk_period
# to 1111 ps before they read this file
if {![info exists clk_period]} {
    set clk_period 1176
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en is held low in functional mode, which keeps the clock gates
# under their enables and the scan flops on their data inputs
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints derates.sdc]
source [file join $constraints memories.sdc]

# scan ports carry no data in functional mode and get a nominal budget
set scan_delay 235
source [file join $constraints binner_partition.ports.sdc]
