source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
set reports [file join $results reports]
file mkdir $reports

# design, corners and constraints
read_db $results/cts.odb
read_top_liberty {slow typical fast}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
read_tree_constraints $::env(TOP_SDC)
tighten_input_hold
set_propagated_clock [all_clocks]

# parasitics, layers and cells
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
run_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# M7 over the partitions only
# The top's own area, the channels and the edge strips get an M7 routing
# blockage, so that M7 carries signals only where it crosses a partition.
# The area is cut into slabs at every partition edge, and each slab is
# blocked outside the partitions that span it.
set over_layer [$tech findLayer $partition_only_layer]
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [$block getDieArea]
set edges [list [$die xMin] [$die xMax]]
foreach box $partition_boxes { lappend edges [lindex $box 0] [lindex $box 2] }
set edges [lsort -integer -unique $edges]
set blockages 0
for {set i 1} {$i < [llength $edges]} {incr i} {
    set x0 [lindex $edges [expr {$i - 1}]]
    set x1 [lindex $edges $i]
    set covered {}
    foreach box $partition_boxes {
        if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} { lappend covered [list [lindex $box 1] [lindex $box 3]] }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
        if {[lindex $span 0] > $y} {
            odb::dbObstruction_create $block $over_layer $x0 $y $x1 [lindex $span 0]
            incr blockages
        }
        set y [expr {max($y, [lindex $span 1])}]
    }
    if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $over_layer $x0 $y $x1 [$die yMax]
        incr blockages
    }
}
puts "groute: $blockages $partition_only_layer blockages outside the partitions"

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_summary global_route $reports/groute_before_repair.txt

# repair against global-route parasitics
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
set hold_repair_args {}
if {$hold_only_missed} {
    source [file join $::env(HOOKS_DIR) hold_only_missed.tcl]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_args
set_dont_use $hold_cells
repair_timing -setup -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $reports/groute_check_placement.rpt
global_connect

# timing
estimate_parasitics -global_routing
report_tree_latency global_route
report_stage_summary global_route $reports/groute_summary.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/groute_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/groute_hold_paths.rpt

write_db $results/groute.odb
write_guides $results/groute.guide
