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
