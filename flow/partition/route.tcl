source $::env(PARTITION_SETTINGS)
set corners {SS FF}
source $::env(FLOW_SCRIPTS)/read_kit.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/3_cts.odb
set ::clock_tree_built 1
set sdc_file $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
set_propagated_clock [all_clocks]
source $KIT_PLATFORM_DIR/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(PNR_HOOKS)/partition_route.tcl
source $::env(FLOW_SCRIPTS)/report_corners.tcl
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
set reports $::env(REPORTS)

# global route
global_route -congestion_report_file $reports/4_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
set summary [open $reports/4_route_summary.txt w]
puts $summary "global route, before repair"
puts $summary [corner_summary $corners]

# repair against global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $::env(PNR_HOOKS)/partition_route.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_groute_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts $summary "global route, after repair"
puts $summary [corner_summary $corners]
puts $summary [cell_summary]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_groute_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/4_groute_hold.rpt
set paths_report $reports/4_groute_paths.rpt
source $::env(FLOW_SCRIPTS)/report_paths.tcl
write_db $::env(RESULTS)/4_groute.odb

# detailed route
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1

# repair on extracted parasitics
# Global-route estimates read hold at the fast corner about 4 ps better than
# extraction does, so the margins are restored on the routed design.
# The delay cells stay barred here, since the routed repair could not split
# their chains.
hold_inputs_tighten $hold_margin
source $::env(PNR_HOOKS)/partition_routed_repair.tcl
hold_inputs_restore $hold_margin

# fill
# Every row is filled, with decap cells where they fit.
filler_placement $fill_cells
global_connect
check_placement -verbose
source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# The routed design is written before extraction, which drops the router's
# patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# reports on extracted parasitics
detailed_route -check_only -output_drc $reports/4_route_drc_final.rpt
set violations [regexp -all -line {^violation type} [read [set stream [open $reports/4_route_drc_final.rpt]]]]
close $stream
extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules -for_timing
puts $summary "routed, extracted"
puts $summary [corner_summary $corners]
puts $summary [cell_summary]
puts $summary "router violations: $violations"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/4_route_hold.rpt
set paths_report $reports/4_route_paths.rpt
source $::env(FLOW_SCRIPTS)/report_paths.tcl
report_clock_skew -digits 1 > $reports/4_route_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/4_route_skew.rpt
report_clock_latency -digits 1 > $reports/4_route_latency.rpt
report_cell_usage
close $summary
