source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
set reports [file join $results reports]
file mkdir $reports

# design, corners and constraints
read_db $results/groute.odb
read_top_liberty {slow typical fast}
set block [ord::get_db_block]
read_tree_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# parasitics and layers
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
run_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# detailed route
read_guides $results/groute.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

run_hook route_post

# fillers
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.rpt
source [file join [file dirname [info script]] .. scripts check_supplies.tcl]
run_hook route_check

# Extraction drops the router's patches, so every view is written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_tree_latency route
report_stage_summary route $reports/route_summary.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/route_hold_paths.rpt

# centre channel
# Tracks of each spine layer between the rows, less those that the supply
# straps take, against the nets that cross the channel at each partition's
# middle.
set north_bottom {}
set south_top {}
set cuts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} { lappend south_top [to_um [$box yMax]] } else { lappend north_bottom [to_um [$box yMin]] }
    lappend cuts [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set channel_low [tcl::mathfunc::max {*}$south_top]
set channel_high [tcl::mathfunc::min {*}$north_bottom]
set tech [[ord::get_db] getTech]
set segments {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach segment [wire_segments [$net getWire]] { lappend segments [list [$net getName] {*}$segment] }
}
set lines {}
foreach layer_name $spine_layers {
    set layer [$tech findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set reach [expr {[to_um [$layer getSpacing]] + [to_um [$layer getWidth]] / 2.0}]
    set tracks {}
    for {set k 0} {$k < $count} {incr k} {
        set y [to_um [expr {$origin + $k * $step}]]
        if {$y > $channel_low && $y < $channel_high} { lappend tracks $y }
    }
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[to_um [$box yMax]] + $reach < $channel_low || [to_um [$box yMin]] - $reach > $channel_high} continue
                lappend straps [list [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMin]] [to_um [$box yMax]]]
            }
        }
    }
    foreach cut [lsort -real $cuts] {
        set free 0
        foreach y $tracks {
            set blocked 0
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                if {$x0 <= $cut && $x1 >= $cut && $y > $y0 - $reach && $y < $y1 + $reach} { set blocked 1 }
            }
            if {!$blocked} { incr free }
        }
        set crossing [dict create]
        foreach item $segments {
            lassign $item net_name segment_layer x0 y0 x1 y1
            if {$segment_layer eq $layer && $x0 <= $cut && $x1 >= $cut && $y0 > $channel_low && $y1 < $channel_high} {
                dict set crossing $net_name 1
            }
        }
        lappend lines [format "%s at x %.1f: %d tracks in the channel, %d free of straps, %d nets" \
            $layer_name $cut [llength $tracks] $free [dict size $crossing]]
    }
}
set file [open $reports/channel_tracks.txt w]
puts $file [join $lines \n]
close $file
puts "centre channel, [format %.3f $channel_low] to [format %.3f $channel_high] um:\n[join $lines \n]"
