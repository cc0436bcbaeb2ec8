# port drivers and loads
if {![info exists no_port_drivers]} {
    source [file join $constraints drivers.sdc]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# geometry stream
set geometry_inputs [get_ports {geom_valid geom_data[*]}]
set_input_delay {*}$outside -max 530 $geometry_inputs
set_input_delay {*}$outside -min 0 $geometry_inputs
set_output_delay {*}$outside -max 530 [get_ports geom_ready]
set_output_delay {*}$outside -min 0 [get_ports geom_ready]

# raster links
set raster_inputs [get_ports {rast*_ready}]
set raster_outputs [get_ports {rast*_valid rast*_data[*]}]
set_input_delay {*}$outside -max 470 $raster_inputs
set_input_delay {*}$outside -min 0 $raster_inputs
set_output_delay {*}$outside -max 470 $raster_outputs
set_output_delay {*}$outside -min 0 $raster_outputs

# AXI register port
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$axi_outside -max 1180 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1180 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
# Both resets come from the chip's synchronous reset logic beside the
# geometry engine and AXI master, so they take those interfaces' budgets.
set_input_delay {*}$outside -max 530 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 1180 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
