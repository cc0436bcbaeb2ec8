set design binner

# floorplan
set centre_channel_target 12.0
set row_channel_target 10.0
set strip_minimum 4.0
set keepout_gap_minimum 10.0
set keepout_width_share 0.2
set keepout_height_share 0.3
set keepout_top_layer M7
set macro_halo 1.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# pins
set west_pin_layer M4
set edge_pin_layer M5

# power grid
set bump_pitch 50.0
set bump_pad 16.0
set mesh_width 1.6
set mesh_spacing 1.1
set mesh_pitch 5.4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# scan
set scan_chains 4
set scan_band_height 5.4
set scan_enable_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_limit 25

# clock balance, in ps at the slow corner
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_buffer_limit 60
set clock_balance_tolerance 8
set partition_clock_lag 45
set axi_clock_lead 10

# ports
# scan_en holds one value in each mode, so it switches in none.
set port_buffer BUFx4f_ASAP7_75t_L
set buffer_pattern {^(BUF|HB)}
set unbuffered_ports {scan_en}

# hold repair
# The platform bars every fractional-drive cell, hold buffers too. These are
# freed for hold repair alone, because port paths need some 50 to 80 ps of
# hold delay each at a 500 ps tree, and plain buffers take twice the cells.
# The margin covers the few ps that flat timing finds inside the partitions.
set hold_margin 6
# In the 900 MHz grade the partitions' flip-flops sit before the top's own
# at the fast corner (mean 296.6 against 304.5 ps in release 1.2), so flat
# timing, whose port budgets count from the mean arrival over both levels,
# reads the hold of the top's clocked inputs 9.1 ps shorter than the top's
# own timing does. The grade's input ports are repaired with a margin of
# their own that covers it, and every other path keeps the margin above.
set input_hold_margin $hold_margin
set partition_raised_pins {}
set hold_only_missed 0
# The integration notes publish a clock phase window: axi_clk may reach the
# block's pins up to 38 ps after clk and 39 ps before it. The 850 MHz
# constraints time the crossings with the common 8 ps of hold uncertainty
# alone, so the repair holds them to the window and 10 ps for the flow's
# reading of the trees (launch clock, capture clock, extra ps). Release
# 1.1's base top met the window by its own tree; release 1.5's first 850 MHz
# top left 30.2 ps from clk to axi_clk.
set crossing_hold_extra {clk axi_clk 48 axi_clk clk 49}
if {[info exists ::env(TOP_GRADE)] && $::env(TOP_GRADE) eq "900"} {
    set input_hold_margin 16
    # From release 1.4 hold is repaired only at the endpoints that miss the
    # margin. By default the repair also keeps slack in hand at endpoints
    # that already meet it: with release 1.4's partition views, the global
    # route stage's repair found 2 endpoints under the margin and added 426
    # cells (hook hold_only_missed.tcl).
    set hold_only_missed 1
    # From release 1.4 the partition's spine and reset inputs have a minimum
    # input delay above 0 (the grade's partition constraints), and the top
    # repairs the paths into them with the input ports' margin.
    set partition_raised_pins {u_partition_*/bcast_valid u_partition_*/bcast_data[*] u_partition_*/rst_n}
    # The grade's constraints carry the window in their uncertainty between
    # the clocks. Sign-off reads the late leaves of the clk tree up to 10 ps
    # later at the fast corner than the flow does (368.9 against 358.9 ps at
    # a counter of the AXI registers in release 1.5's first build). On paths
    # from axi_clk to clk nothing cancels that, so they take 10 ps more.
    set crossing_hold_extra {axi_clk clk 10}
}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# routing
set partition_only_layer M7
set spine_layers {M4 M6}
set route_adjustment 0.25
set fill_cells {}
foreach vt {R L} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# drop preview
# The partition holds two 256x128 at 1.5 mW and four 128x64 at 1.0 mW.
set typical_supply 0.70
set ir_input_activity 0.1
set partition_macro_power_mw 7.0
set partition_cell_estimate 24000
set bump_strap_width $mesh_width
