source $::env(KIT_TCL)
source flow/top/common.tcl
source flow/top/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(ECO_RESULTS)
set reports [file join $results reports]
source $::env(ECO_PLAN)

# edited design and its guides
read_db $results/1_edit.odb
read_guides $results/1_edit.guide
set block [ord::get_db_block]
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# Wires of the base stay as they are unless a new wire needs their room.
# A call ends once its count stops falling; the next goes on from its wires.
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set violations [llength [regexp -all -inline {violation type:} [read [set file [open $reports/route_drc.rpt]]]]]
    close $file
    puts "eco: detailed route call $call left $violations violations"
    if {$violations == 0} break
}

# fillers in the gaps left around the new cells
filler_placement -prefix ${eco_prefix}_fill_ $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.rpt
source flow/scripts/check_supplies.tcl

write_db $results/2_route.odb
