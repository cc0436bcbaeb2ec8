source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
set reports [file join $results reports]
file mkdir $reports

# design and corners
read_db $results/place.odb
read_top_liberty {slow typical fast}
set block [ord::get_db_block]

# constraints, ideal clocks
set sdc_file $::env(TOP_SDC)
source [file join [file dirname [info script]] .. scripts read_constraints.tcl]

# parasitics, layers and cells
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform estimates clock wires at the average of its layers, well over
# M5's own resistance. The trees are routed on M4 to M7, so M5 stands in.
set_wire_rc -clock -layer $clock_wire_layer

# clock trees
# Each partition's clock pin is a sink whose view carries the insertion delay
# of its own routed tree, and the builder balances it against the top's
# registers. axi_clk gets a tree of its own, whose root is delayed below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]
run_hook parasitics
estimate_parasitics -placement
report_tree_latency built

# partitions against the top's registers
# Each partition's clock pin is brought to the top's register mean plus a
# small lag, counting its view's insertion at the midpoint of its earliest
# and latest sink. The lag is spent on the raster ready input, whose port
# budget is counted from the top's registers and whose path inside the
# partition is long, and it is taken from the raster outputs and from hold
# on the spine, which have more to spare. Buffers go in at the pin, one at a
# time.
set target [expr {$::tree_mean(slow,clk,registers) + $partition_clock_lag}]
set partition_buffers 0
foreach pin [get_pins u_partition_*/clk] {
    set name [get_full_name $pin]
    while {1} {
        lassign [view_insertion SS [get_property -object_type pin $pin slew_max]] early late
        set latency [expr {[sink_latency $pin clk slow] + ($early + $late) / 2.0}]
        if {$target - $latency <= $clock_balance_tolerance} break
        insert_buffer -load_pins [list $name] -buffer_cell $clock_delay_buffer \
            -buffer_name partition_clock_delay -net_name partition_clock_delay
        incr partition_buffers
        estimate_parasitics -placement
        if {$partition_buffers > $clock_delay_buffer_limit} {
            error "cts: $name still [format %.1f [expr {$target - $latency}]] ps early"
        }
    }
    puts [format "cts: %s at %.1f ps with its insertion, against %.1f ps" $name $latency $target]
}
puts "cts: $partition_buffers delay buffers at the partitions' clock pins"

# axi_clk against clk
# The AXI tree is far shallower than the core tree, and the two clocks share
# timed paths. Buffers go in at the axi_clk root, one at a time, until its
# registers' mean latency at the slow corner reaches the core registers'
# mean less a small lead. The lead goes to setup from the configuration
# registers into the batch control, which is the closer of the two ways.
set axi_registers [all_registers -clock [get_clocks axi_clk] -clock_pins]
set target [expr {$::tree_mean(slow,clk,registers) - $axi_clock_lead}]
set axi_latency $::tree_mean(slow,axi_clk,registers)
set delay_buffers 0
while {$target - $axi_latency > $clock_balance_tolerance} {
    set root_net [[$block findBTerm axi_clk] getNet]
    insert_buffer -net [$root_net getName] -buffer_cell $clock_delay_buffer \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    incr delay_buffers
    estimate_parasitics -placement
    set axi_latency [mean_latency $axi_registers axi_clk slow]
    if {$delay_buffers > $clock_delay_buffer_limit} {
        error "cts: axi_clk still [format %.1f [expr {$target - $axi_latency}]] ps early after $delay_buffers buffers"
    }
}
puts [format "cts: %d delay buffers at the axi_clk root, its registers' mean %.1f ps against %.1f ps" \
    $delay_buffers $axi_latency $target]
report_tree_latency balanced

# Port budgets follow the tree, so the constraints are read again against
# the registers' mean arrival.
read_tree_constraints $sdc_file
tighten_input_hold
estimate_parasitics -placement

# port buffers
# Every port that switches must meet a buffer and nothing else, neither a
# gate nor a partition pin. Each port that does not gets a buffer beside
# it, kept through later repair. An output port moves to a net of its own
# behind the buffer, so that the logic that shares its net stays on the
# driver. That net takes the port's name, so that the netlist needs no
# assignment for it, and new names are kept free of brackets, which the
# netlist would read as bus bits.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $unbuffered_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set name [regsub -all {[][]} [$bterm getName] _]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list [to_um $x] [to_um $y]] \
            -buffer_name port_buffer_$name -net_name port_net_$name]
    } else {
        set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
        set named [$block findNet [$bterm getName]]
        if {$named ne "NULL"} { $named rename driver_net_$name }
        set port_net [odb::dbNet_create $block [$bterm getName]]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffer [get_cells [$buffer getName]]
    }
    set_dont_touch $buffer
    incr port_buffers
}
global_connect
detailed_placement
puts "cts: $port_buffers buffers at ports"

# repair against the tree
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
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt
global_connect
source [file join [file dirname [info script]] .. scripts check_supplies.tcl]

# partitions stay where the floorplan put them
set floorplan_positions [open $results/partitions.txt]
foreach line [split [string trim [read $floorplan_positions]] \n] {
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orient || [$inst getLocation] ne [list $x $y]} {
        error "cts: $name moved from its floorplan place"
    }
}
close $floorplan_positions

# timing
estimate_parasitics -placement
report_tree_latency final
report_stage_summary cts $reports/cts_summary.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/cts_hold_paths.rpt

write_db $results/cts.odb
write_def $results/cts.def
