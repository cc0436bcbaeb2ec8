source $::env(KIT_TCL)
source flow/top/common.tcl
source flow/top/settings.tcl
source flow/top/clocks.tcl
set_thread_count $::env(THREADS)
set results $::env(ECO_RESULTS)
set reports [file join $results reports]
file mkdir $reports
source $::env(ECO_PLAN)
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)

# One corner a session, since with several the divided clock takes the
# slow corner's latency up to its divider at the fast one too.
read_db $results/$stage.odb
read_top_liberty $corner
read_tree_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules
write_spef $results/${stage}_$corner.spef
read_spef $results/${stage}_$corner.spef

# the change's registers and the registers whose cones it touched
set new_registers [lmap entry $eco_scan { lindex $entry 0 }]
set file [open $reports/${stage}_$corner.txt w]
puts $file "stage $stage, corner $corner"
puts $file "worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts $file "worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
foreach name $new_registers {
    if {![llength [get_cells -quiet [list $name]]]} {
        puts $file "$name is not in the design"
        continue
    }
    foreach delay {max min} {
        set paths [find_timing_paths -to [get_pins [list $name/D]] -path_delay $delay]
        foreach path $paths {
            puts $file "$name/D $delay [format %.1f [get_property $path slack]] ps from [get_full_name [get_property $path startpoint]]"
        }
        set paths [find_timing_paths -from [get_pins [list $name/CLK]] -path_delay $delay]
        foreach path $paths {
            puts $file "$name/QN $delay [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"
        }
    }
}
foreach {from to} {clk axi_clk axi_clk clk} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        foreach path $paths {
            puts $file "$from to $to $delay [format %.1f [get_property $path slack]] ps [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
}
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_${corner}_hold.rpt
puts [exec cat $reports/${stage}_$corner.txt]
