source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
set views $::env(TOP_VIEWS)
set corner $::env(CORNER)
file mkdir $views

# design and one corner
# With several corners loaded the model takes the slow delays at every
# corner and the fast view hides hold, so each corner has its own session.
read_db $results/final.odb
read_top_liberty [dict get {SS slow TT typical FF fast} $corner]

# constraints without port drivers
# The driving cell on clk would be counted into every arc of the model. The
# clocks are propagated, so the arcs carry the routed tree.
set no_port_drivers 1
read_tree_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# parasitics
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
run_hook parasitics
extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# timing model
report_clock_latency -digits 1 > $::env(WORK)/latency_$corner.rpt
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner ne "SS"} {
    exit
}

# abstract
# The tool's abstract covers every occupied layer, M8 and M9 too, and gives
# the supplies only as the grid's stubs on M8 at the die edges. The chip
# feeds the mesh through bumps on M9, so the supply pins are redrawn there
# and the rest of each M9 strap is an obstruction.
write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
set block [ord::get_db_block]
set die [$block getDieArea]
set width [to_um [$die xMax]]
set height [to_um [$die yMax]]

# supply pins under the bumps
# Each source point stands for a third of a pad's length along its strap.
set file [open $results/power_sources.toml]
set sources [read $file]
close $file
set piece [expr {$bump_pad / 3.0}]
set supply_pins [dict create]
set supply_obstructions {}
foreach net_name {VDD VSS} {
    if {![regexp -line "^sources\\.$net_name = (.*)\$" $sources -> list]} {
        error "views: no $net_name sources in $results/power_sources.toml"
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMin]] [to_um [$box yMax]]]
        }
    }
    set spans [dict create]
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        set found 0
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            dict lappend spans $strap [list [expr {max($y0, $y - $piece / 2.0)}] [expr {min($y1, $y + $piece / 2.0)}]]
            set found 1
            break
        }
        if {!$found} { error "views: $net_name source at $x $y lies on no M9 strap" }
    }
    set rects {}
    foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set merged {}
        if {[dict exists $spans $strap]} {
            foreach span [lsort -real -index 0 [dict get $spans $strap]] {
                lassign $span low high
                if {[llength $merged] && $low <= [lindex $merged end 1] + 1e-6} {
                    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
                } else {
                    lappend merged [list $low $high]
                }
            }
        }
        set bottom $y0
        foreach span $merged {
            lassign $span low high
            lappend rects [list $x0 $low $x1 $high]
            if {$low > $bottom} { lappend supply_obstructions [list $x0 $bottom $x1 $low] }
            set bottom $high
        }
        if {$bottom < $y1} { lappend supply_obstructions [list $x0 $bottom $x1 $y1] }
    }
    dict set supply_pins $net_name $rects
    puts "views: $net_name pin has [llength $rects] shapes on M9 under the bumps"
}

# rewrite
set file [open $views/$design.abstract.lef]
set lines [split [read $file] \n]
close $file
set output {}
set skip ""
set pin ""
foreach line $lines {
    if {$skip ne ""} {
        if {[string trim $line] eq "END $skip"} { set skip "" }
        continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> pin] && $pin in {VDD VSS}} {
        set skip $pin
        continue
    }
    if {[string trim $line] eq "USE SIGNAL ;" && $pin in {clk axi_clk}} {
        set line "    USE CLOCK ;"
    }
    if {[string trim $line] eq "OBS"} break
    lappend output $line
}
foreach net_name {VDD VSS} use {POWER GROUND} {
    lappend output "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
    foreach rect [dict get $supply_pins $net_name] {
        lappend output [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
    lappend output "    END" "  END $net_name"
}

# obstructions
# The keep-out lies inside the outline, so whole-outline obstructions on M1
# to M8 hold it too.
lappend output "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    lappend output "    LAYER $layer ;" [format "     RECT  0 0 %.3f %.3f ;" $width $height]
}
lappend output "    LAYER M9 ;"
foreach rect $supply_obstructions {
    lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
}
lappend output "  END" "END $design" "END LIBRARY" ""
set file [open $views/$design.lef w]
puts -nonewline $file [join $output \n]
close $file
file delete $views/$design.abstract.lef
