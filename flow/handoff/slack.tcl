source $::env(KIT_TCL)
source [file join $::env(TOP_FLOW) common.tcl]
source [file join $::env(TOP_FLOW) settings.tcl]
source [file join $::env(TOP_FLOW) clocks.tcl]
set corner $::env(CORNER)
set sdc $::env(SDC)
set design_view $::env(DESIGN_VIEW)

# the routed top, or its timing model in a frame of the top's ports
if {$design_view eq "routed"} {
    read_db $::env(TOP_RESULTS)/final.odb
    read_top_liberty [dict get {SS slow TT typical FF fast} $corner]
} else {
    foreach lib [dict get [list SS $SLOW_LIBS TT $TYPICAL_LIBS FF $FAST_LIBS] $corner] {
        read_liberty $lib
    }
    utl::teeStringBegin
    read_liberty $::env(MODEL_LIB)
    foreach line [split [utl::teeStringEnd] \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} { error "slack: $::env(MODEL_LIB): $line" }
    }
    set file [open $::env(TOP_RESULTS)/final.v]
    set netlist [read $file]
    close $file
    set declarations {}
    set connections {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $netlist] {
        lappend declarations "  $direction $range$name;"
        lappend connections $name
    }
    set frame $::env(WORK)/binner_frame.v
    set file [open $frame w]
    puts $file "module binner_frame ([join $connections {, }]);"
    puts $file [join $declarations \n]
    puts $file "  binner u_binner ([join [lmap name $connections { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $frame
    link_design binner_frame
}
puts "slack: [llength [get_ports *]] ports"

# constraints and parasitics
read_tree_constraints $sdc
set_propagated_clock [all_clocks]
if {$design_view eq "routed"} {
    read_spef $::env(TOP_SPEF)
}

# worst slack and each port's
set lines [list [format "worst setup %.3f" [worst_slack -max]] [format "worst hold %.3f" [worst_slack -min]]]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    # clocks, and the supplies of the routed top
    if {$port in {clk axi_clk} || [get_property [get_ports $port] direction] in {power ground}} continue
    set setup [get_property [get_ports $port] slack_max]
    set hold [get_property [get_ports $port] slack_min]
    lappend lines "port $port setup $setup hold $hold"
}
set file [open $::env(FIGURES) w]
puts $file [join $lines \n]
close $file
puts "slack: [lindex $lines 0], [lindex $lines 1]"
