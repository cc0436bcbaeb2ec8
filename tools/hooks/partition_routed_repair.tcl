# repair on extracted parasitics, with routing and extraction again
# Where hold is repaired on the plain timing (hold_plain), setup is repaired
# first under the stage's aim, then hold without it; setup on the plain
# timing then stands well above its margin, so that call repairs hold alone.
if {$hold_plain} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules] \
    -route_args [list -output_drc $reports/4_route_drc.rpt]
  source $::env(PNR_HOOKS)/partition_hold_plain.tcl
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_repair_args \
    -extract_args [list -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules] \
    -route_args [list -output_drc $reports/4_route_drc.rpt]
  source $::env(PNR_HOOKS)/partition_route.tcl
} else {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules] \
    -route_args [list -output_drc $reports/4_route_drc.rpt]
}
