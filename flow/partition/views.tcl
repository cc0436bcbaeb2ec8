source $::env(PARTITION_SETTINGS)
set corner $::env(CORNER)
source $::env(FLOW_SCRIPTS)/read_kit.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/final.odb
set views $::env(VIEWS)

# The driving cell on clk would be counted into every arc of the model, so
# the views are timed without the port drivers of the constraints. The
# clocks are propagated, so that the model carries the routed tree's
# insertion delay, against which the top balances its own tree.
set no_port_drivers 1
set ::clock_tree_built 1
set sdc_file $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
set_propagated_clock [all_clocks]

# The routed database keeps the router's timing aim, whose factors the
# model would fold into every arc (35 ps on the ready's setup at SS in
# release 1.2), so the grade's views are written without it, as sign-off
# and flat timing read the partition. The 850 MHz views stay as released.
if {[info exists ::env(VIEWS_AIM)] && $::env(VIEWS_AIM) eq "off"} {
  source $::env(PNR_HOOKS)/partition_views.tcl
}
source $KIT_PLATFORM_DIR/setRC.tcl
extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules -for_timing

write_spef $views/${design}_$corner.spef
report_clock_latency -digits 1 > $::env(REPORTS)/views_latency_$corner.rpt
set sram_report $::env(REPORTS)/views_sram_clocks_$corner.rpt
source $::env(FLOW_SCRIPTS)/report_sram_clocks.tcl
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
