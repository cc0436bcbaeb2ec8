source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
set views $::env(TOP_VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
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
# The shift session reads those that the functional session of its corner
# wrote, so that the models of both modes rest on one extraction.
if {$mode eq "func"} {
    source $KIT_PLATFORM_DIR/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    run_hook parasitics
    extract_parasitics -ext_model_file $KIT_PLATFORM_DIR/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
}
read_spef $views/${design}_$corner.spef

# timing model
set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
report_clock_latency -digits 1 > $::env(WORK)/latency_$suffix.rpt
write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib

if {$corner ne "SS" || $mode ne "func"} {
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
set file [open $::env(BUMPS)]
set sources [read $file]
close $file
set piece [expr {$bump_pad / 3.0}]
set supply_pins [dict create]
set supply_obstructions {}
foreach net_name {VDD VSS} {
    if {![regexp -line "^sources\\.$net_name = (.*)\$" $sources -> list]} {
        error "views: no $net_name sources in $::env(BUMPS)"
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

# antenna figures of the signal pins
# The kit's LEFs have none, so each cell pin's gate and diffusion area is
# measured in the cells' layouts. A port's gate area sums the cell inputs
# that its net reaches, and its diffusion area the cell outputs that drive
# it. Both are given on the pin's layer. An input that no cell reads gets a
# gate area of 0, so that every signal pin carries a figure.
set file [open $::env(CELL_ANTENNA)]
set cell_antenna [dict create]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (\S+) (INPUT|OUTPUT|INOUT) (\S+) (\S+)$} $line -> cell cell_pin - gate_area diffusion_area]} {
        dict set cell_antenna "$cell $cell_pin" [list $gate_area $diffusion_area]
    }
}
close $file
set antenna_lines [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate_area 0.0
    set diffusion_area 0.0
    set net [$bterm getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        set key "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
        if {![dict exists $cell_antenna $key]} {
            error "views: no antenna figures for $key on the net of [$bterm getName]"
        }
        lassign [dict get $cell_antenna $key] gate diffusion
        if {[$iterm isInputSignal]} { set gate_area [expr {$gate_area + $gate}] }
        if {[$iterm isOutputSignal]} { set diffusion_area [expr {$diffusion_area + $diffusion}] }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set figures {}
    if {[$bterm getIoType] eq "INPUT" || $gate_area > 0} {
        lappend figures [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate_area $layer]
    }
    if {[$bterm getIoType] eq "OUTPUT" || $diffusion_area > 0} {
        lappend figures [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diffusion_area $layer]
    }
    dict set antenna_lines [$bterm getName] $figures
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
    if {[regexp {^    USE } $line] && [dict exists $antenna_lines $pin]} {
        lappend output {*}[dict get $antenna_lines $pin]
        dict unset antenna_lines $pin
    }
}
if {[dict size $antenna_lines]} {
    error "views: [dict size $antenna_lines] signal pins not found in the abstract, first [lindex [dict keys $antenna_lines] 0]"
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
