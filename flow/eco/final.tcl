source $::env(KIT_TCL)
source flow/top/common.tcl
source flow/top/settings.tcl
source flow/top/clocks.tcl
set_thread_count $::env(THREADS)
set results $::env(ECO_RESULTS)
set reports [file join $results reports]

# the changed top's views
read_db $results/3_hold.odb
read_top_liberty {slow typical fast}
read_tree_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_placement -verbose -report_file_name $reports/final_check_placement.rpt
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_tree_latency eco
report_stage_summary eco $reports/final_summary.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/final_hold_paths.rpt
