source $::env(KIT_TCL)
source flow/top/common.tcl
source flow/top/settings.tcl
source flow/top/clocks.tcl
source flow/eco/common.tcl
set_thread_count $::env(THREADS)
set results $::env(ECO_RESULTS)
set reports [file join $results reports]
file mkdir $reports

# routed base
read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

# Every base cell is fixed from here on, so that only the change's cells move.
set base_status [dict create]
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}

source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::env(ECO_BASE)/groute.guide
global_route -start_incremental

# new cells and nets
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: $name is already in the design" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [eco_net $block $net_name]
    }
}

# reset pins of the cleared registers' cones
set touched [dict create]
foreach move $eco_moves {
    lassign $move inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        error "eco: $inst_name/$pin is on [[$iterm getNet] getName], not $old_name"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
    dict set touched $old_name 1
}
puts "eco: [llength $added] cells added, [llength $eco_moves] pins moved off [dict size $touched] nets"

# places
# Each new cell goes to the middle of what it connects, counting only nets
# of modest fanout, in a few rounds so that chains of new cells settle.
foreach inst $added {
    dict set place [$inst getName] {}
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $place [$peer getName]]} {
                    set point [dict get $place [$peer getName]]
                    if {[llength $point]} { lappend points $point }
                } else {
                    lappend points [$peer getLocation]
                }
            }
        }
        if {[llength $points]} {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
            dict set place [$inst getName] [list $x $y]
        }
    }
}

# scan
# A new flop goes into a chain of its own clock just ahead of the nearest
# flop of that chain, and takes that flop's clock leaf and scan enable.
foreach entry $eco_scan {
    lassign $entry name clock chain_clock
    set flop [$block findInst $name]
    lassign [dict get $place $name] x y
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $place [$inst getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] eq "NULL"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best ne "NULL" && $distance >= $best_distance} continue
        if {[clock_root [$inst findITerm CLK]] ne $chain_clock} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq "NULL"} { error "eco: no scan flop on $chain_clock" }
    set si_net [[$best findITerm SI] getNet]
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    [$flop findITerm SI] connect $si_net
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set place $name [$best getLocation]
    dict set touched [$si_net getName] 1
    puts "eco: $name on [[[$best findITerm CLK] getNet] getName], ahead of [$best getName] in the $chain_clock chain"
}
global_connect

# room
# Fillers within a few microns of each new cell give way; the base cells
# stay where they are.
foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set records [remove_fillers_near $block $added [to_dbu 2.0] [to_dbu 0.6]]
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus [dict get $base_status [$inst getName]] }
}
set removed [restore_fillers $block $records $added]
set moved 0
foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts "eco: [llength $removed] fillers removed under new cells, new cells at most [format %.1f [to_um $moved]] um from their aim"

# wires of every net whose pins changed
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
global_route -end_incremental
puts "eco: [dict size $touched] nets to route"
write_guides $results/1_edit.guide

set file [open $reports/edit.txt w]
puts $file "cells added: [llength $added]"
puts $file "pins moved: [llength $eco_moves]"
puts $file "nets rerouted: [dict size $touched]"
puts $file "fillers removed: [llength $removed]"
puts $file "largest move from the aim: [format %.2f [to_um $moved]] um"
close $file
set file [open $reports/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $reports/removed_fillers.txt w]
puts $file [join [lsort $removed] \n]
close $file

write_db $results/1_edit.odb
