source $::env(KIT_TCL)
source flow/top/common.tcl
source flow/top/settings.tcl
source flow/top/clocks.tcl
source flow/eco/settings.tcl
source flow/eco/common.tcl
set_thread_count $::env(THREADS)
set results $::env(ECO_RESULTS)
set reports [file join $results reports]
source $::env(ECO_PLAN)

# routed change, timed at the fast corner alone
read_db $results/2_route.odb
set block [ord::get_db_block]
set base_status [dict create]
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}
read_top_liberty fast
read_tree_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules
write_spef $results/2_route_fast.spef
read_spef $results/2_route_fast.spef
read_guides $results/1_edit.guide
global_route -start_incremental

proc hold_slack {pin} {
    set slack 1e9
    foreach path [find_timing_paths -to $pin -path_delay min] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# delay cells ahead of the new registers' data pins
set added {}
set touched [dict create]
set file [open $reports/hold.txt w]
foreach entry $eco_scan {
    set name [lindex $entry 0]
    set pin [get_pins [list $name/D]]
    set flop [$block findInst $name]
    set before [hold_slack $pin]
    set count 0
    while {[hold_slack $pin] < $eco_hold_target && $count < $eco_hold_cells_max} {
        dict set touched [[[$flop findITerm D] getNet] getName] 1
        lassign [$flop getLocation] x y
        set inst [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location [list [to_um $x] [to_um $y]] \
            -buffer_name ${eco_prefix}_hold_cell -net_name ${eco_prefix}_hold_net]
        lappend added $inst
        incr count
    }
    set after [hold_slack $pin]
    puts $file "$name/D: [format %.1f $before] ps, $count delay cells, [format %.1f $after] ps before routing"
    if {$after < $eco_hold_target} { puts $file "$name/D: short of the $eco_hold_target ps aim" }
}
close $file
puts [exec cat $reports/hold.txt]

# places and wires
if {[llength $added]} {
    foreach inst [$block getInsts] {
        if {[dict exists $base_status [$inst getName]] && [$inst getName] ni $added} { $inst setPlacementStatus LOCKED }
    }
    set records [remove_fillers_near $block $added [to_dbu 2.0] [to_dbu 0.6]]
    detailed_placement
    set removed [restore_fillers $block $records $added]
    foreach inst [$block getInsts] {
        if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus [dict get $base_status [$inst getName]] }
    }
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    global_route -end_incremental
    set file [open $reports/removed_fillers.txt a]
    puts $file [join [lsort $removed] \n]
    close $file
    set file [open $reports/touched_nets.txt a]
    puts $file [join [lsort [dict keys $touched]] \n]
    close $file
    for {set call 1} {$call <= 4} {incr call} {
        detailed_route -output_drc $reports/hold_drc.rpt -verbose 1
        set violations [llength [regexp -all -inline {violation type:} [read [set drc [open $reports/hold_drc.rpt]]]]]
        close $drc
        puts "eco: detailed route call $call left $violations violations"
        if {$violations == 0} break
    }
    filler_placement -prefix ${eco_prefix}_fill_hold_ $fill_cells
    global_connect
} else {
    global_route -end_incremental
}
write_db $results/3_hold.odb
