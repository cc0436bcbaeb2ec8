set design binner_partition

# floorplan
set site_name asap7sc7p5t
set floorplan_utilization 0.52
set floorplan_utilization_tolerance 0.01

# The core was sized from the netlist at RTL freeze at 52%, and stays when a
# later change moves the netlist. The floorplan then reports the utilization,
# which may rise to the limit below before the outline is opened again.
set frozen_core {99.738 129.600}
set floorplan_utilization_limit 0.55
set floorplan_aspect 1.3
set core_margin 1.08
set macro_halo {2.16 1.08}
set macro_pin_clearance 10.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# west to east: record 0, mask column of slices 0 and 1, mask column of slices 2 and 3, record 1
set record_master fakeram_256x128
set mask_master fakeregfile_128x64
set macro_sequence {
  {fakeram_256x128 MY}
  {fakeregfile_128x64 R0}
  {fakeregfile_128x64 MY}
  {fakeram_256x128 R0}
}

# pins
set pin_layer M5
set pin_depth 0.24
set pin_edge_margin 4.0
set pin_edges {
  south {bcast_data* bcast_valid credit_return clk rst_n partition_id* idle scan_en scan_in* scan_out*}
  north {rast_*}
}

# power grid
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.30}
set strap_m6 {0.288 0.096 5.4 0.513}
set supply_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# scan
set scan_chains 4
set scan_band_height 5.4
set scan_enable_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# clock tree
# Clock wires are estimated on M5, where the tree's upper levels are routed.
# The kit's default clock wire is nearly three times as resistive.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 40
set clock_max_slew 70
# A gated SRAM clock pin (25 fF) is driven by its gate alone, which must
# keep the pin's edge within the sign-off's clock slew limit. ICGx1 gives
# about 230 ps at the typical corner; ICGx8DC about 33 ps, in about the
# delay of the buffer that it replaces.
set sram_gate_cell ICGx8DC_ASAP7_75t_R
# In release 1.2 the mask pins lagged their registers by 33 to 64 ps at the
# slow corner behind a buffer shared by both pins, the record pins by 7 to
# 14 ps. The mask gates keep such a buffer ahead of them.
set sram_gate_buffered_masters {fakeregfile_128x64}

# timing repair
# Hold is repaired to 10 ps beyond the limit, for the few picoseconds that
# flat timing at the top adds to paths inside the partition.
set setup_margin 5
set hold_margin 10
set hold_buffer_percent 40

# hold repair of the 900 MHz grade from release 1.4 (flow/scripts/hold_repair.tcl)
# The kit's delay cells are freed for hold repair alone. HB4xp67 gives about
# 40 ps at the fast corner into 1.44 fF for the area of a BUFx4 (18 ps), but
# its slew grows fast with load, so a delay cell that drives more than one
# SRAM pin or more than 10 fF becomes a BUFx4 after each repair and the
# repair runs again. Hold is repaired without the router's timing aim
# (hook partition_hold_plain.tcl), which hastens early edges for switching
# neighbours that sign-off does not count, and only at the endpoints that
# miss the margin (hook hold_only_missed.tcl), where by default the repair
# also pads endpoints that meet it. Both made release 1.3's repair overshoot
# (run record Release 1.4: hold repair, starting point). Paths from input
# ports are repaired to 20 ps, because the flow read them about 9 ps above
# sign-off in the first build of release 1.4: the reference register of
# the port budgets is picked in each session. The budgets stay as written.
if {[info exists ::env(PARTITION_GRADE)] && $::env(PARTITION_GRADE) ne ""} {
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set hold_cell_max_load 10.0
  set hold_split_buffer BUFx4_ASAP7_75t_R
  set hold_plain 1
  set hold_only_missed 1
  set input_hold_margin 20
}

# routing
# fill for the rows of both threshold voltages
set fill_cells {}
foreach vt {R L} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
