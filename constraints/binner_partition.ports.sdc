# port drivers and loads
# Timing views of the partition are written with no_port_drivers set,
# because the view would otherwise count the clock port's driver into
# every arc.
if {![info exists no_port_drivers]} {
    source [file join $constraints drivers.sdc]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast spine
# The top's spine source register is about 450 um away. Its clock-to-output
# and the buffered spine take up to 700 ps, which leaves about 440 ps for the
# port buffer, the wire to the input register and its setup.
# The earliest arrival is 0 unless the grade's constraints set
# spine_min_delay (ps) before reading this file.
if {![info exists spine_min_delay]} {
    set spine_min_delay 0
}
set spine_inputs [get_ports {bcast_valid bcast_data[*]}]
set_input_delay {*}$outside -max 700 $spine_inputs
set_input_delay {*}$outside -min $spine_min_delay $spine_inputs

# partition_id is tied at the top, so it has no real path. It is timed as a
# spine input all the same, which needs no exception.
set_input_delay {*}$outside -max 700 [get_ports {partition_id[*]}]
set_input_delay {*}$outside -min $spine_min_delay [get_ports {partition_id[*]}]

# credit return
# The top's credit counter is up to 450 um away and decides the next issue
# in the same cycle, so it takes 800 ps of the period. credit_return leaves
# a flop.
set_output_delay {*}$outside -max 800 [get_ports credit_return]
set_output_delay {*}$outside -min 0 [get_ports credit_return]

# idle goes to the top's status logic, about as far as the credit counter
set_output_delay {*}$outside -max 700 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# reset
# The top's reset pipeline has a flop for each partition. Its clock-to-output
# and up to 450 um of buffered wire take 550 ps, leaving the rest of the
# cycle for the reset tree inside the partition.
# The earliest arrival is 0 unless the grade's constraints set
# reset_min_delay (ps) before reading this file.
if {![info exists reset_min_delay]} {
    set reset_min_delay 0
}
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min $reset_min_delay [get_ports rst_n]

# raster link
# The top's 470 ps at its raster pins plus 30 ps for its port buffer and the
# few micrometres of wire from the partition's outer edge.
set raster_outputs [get_ports {rast_valid rast_data[*]}]
set_output_delay {*}$outside -max 500 $raster_outputs
set_output_delay {*}$outside -min 0 $raster_outputs
# The ready takes the same budget unless the grade's constraints set
# ready_delay (maximum and minimum, ps) before reading this file.
if {![info exists ready_delay]} {
    set ready_delay {500 0}
}
set_input_delay {*}$outside -max [lindex $ready_delay 0] [get_ports rast_ready]
set_input_delay {*}$outside -min [lindex $ready_delay 1] [get_ports rast_ready]

# scan
# The top's scan budget plus 350 ps for the top's buffered wire between its
# west pins and the partition's inner edge.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {$scan_delay + 350}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_delay + 350}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
