source $::env(PARTITION_SETTINGS)
set corner SS
source $::env(FLOW_SCRIPTS)/read_kit.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/1_floorplan.odb
set sdc_file $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
source $KIT_PLATFORM_DIR/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# scan_en is kept whole here and gets a tree of its own once the chains are stitched
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# scan chains
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# stage checks
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
if {![check_setup -unconstrained_endpoints -verbose]} {
  error "constraints: unconstrained endpoints"
}

# reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/2_place_hold.rpt
set paths_report $reports/2_place_paths.rpt
source $::env(FLOW_SCRIPTS)/report_paths.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_usage

write_db $::env(RESULTS)/2_place.odb
write_def $::env(RESULTS)/2_place.def
write_verilog $::env(RESULTS)/2_place.v

# summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set summary [open $reports/2_place_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (slow corner, ideal clock)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary [format "core %.3f x %.3f um, utilization %.2f%%, %d cells without taps and macros" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100.0 * $used / (double([$core dx]) * [$core dy])}] $cells]

# sign-off forecast, after the database is written so that it keeps none of it
source $::env(PNR_HOOKS)/partition_place.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/2_place_forecast.rpt
set paths_report $reports/2_place_forecast_paths.rpt
source $::env(FLOW_SCRIPTS)/report_paths.tcl
puts $summary [format "sign-off forecast: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $summary
