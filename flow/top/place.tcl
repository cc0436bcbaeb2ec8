source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
set reports [file join $results reports]
file mkdir $reports

# design and corners
read_db $results/floorplan.odb
read_top_liberty {slow typical fast}
set block [ord::get_db_block]

# constraints
set sdc_file $::env(TOP_SDC)
source [file join [file dirname [info script]] .. scripts read_constraints.tcl]

# parasitics, layers and cells
source $KIT_PLATFORM_DIR/setRC.tcl
# The platform gives the supply layers M8 and M9 no resistance, which stops
# any drop analysis. The extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density

# top chains, stitched by location
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# scan_en is constant in both modes of the constraints, so repair sees no
# slew on its tree and would downsize and merge the buffers that hold it
# under the limit. The buffers are kept as built, and repair may still
# buffer the long nets out to the partitions.
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
global_connect

# partitions stay where the floorplan put them
set floorplan_positions [open $results/partitions.txt]
foreach line [split [string trim [read $floorplan_positions]] \n] {
    lassign $line name orient x y
    set inst [$block findInst $name]
    set origin [$inst getLocation]
    if {[$inst getOrient] ne $orient || [lindex $origin 0] != $x || [lindex $origin 1] != $y
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: $name moved from its floorplan place"
    }
}
close $floorplan_positions

# supplies
source [file join [file dirname [info script]] .. scripts check_supplies.tcl]

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set file [open $reports/unconstrained.rpt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} {
    puts $unconstrained
    error "place: unconstrained endpoints, see $reports/unconstrained.rpt"
}

# timing
estimate_parasitics -placement
set corner_setup slow
set corner_hold fast
report_checks -path_delay max -corner $corner_setup -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -corner $corner_hold -group_path_count 5 -digits 1 > $reports/hold_paths.rpt

set bcast_pins [get_pins u_partition_*/bcast_*]
set credit_pins [get_pins u_partition_*/credit_return]
set groups [list \
    spine [list -to $bcast_pins] \
    credit [list -through $credit_pins] \
    axi [list -from [get_clocks axi_clk] -to [get_clocks axi_clk]] \
    geometry [list -from [get_ports {geom_valid geom_data[*]}]] \
    raster [list -through [get_pins u_partition_*/rast_*]] \
    registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
set summary [open $reports/paths.rpt w]
foreach {group selection} $groups {
    report_checks -path_delay max -corner $corner_setup {*}$selection -digits 1 > $reports/path_$group.rpt
    set path [lindex [find_timing_paths -path_delay max -corner $corner_setup {*}$selection -sort_by_slack] 0]
    if {$path eq ""} {
        error "place: no $group path"
    }
    puts $summary [format "%-9s %8.1f ps  %s -> %s" $group [expr {[$path slack] * 1e12}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $summary
report_design_area

# summary
set core [$block getCoreArea]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {![$master isBlock]} { incr cells }
}
set utilization [expr {100.0 * $used / ([to_um [$core dx]] * [to_um [$core dy]])}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
    [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "setup worst slack %.1f ps, hold worst slack %.1f ps (ideal clocks)" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "%d top cells, utilization %.1f %% with the partitions" $cells $utilization]
close $summary
puts [exec cat $reports/place_summary.txt $reports/paths.rpt]

# reports of the router's own
set hook [file join $::env(HOOKS_DIR) top_place_post.tcl]
if {[file exists $hook]} { source $hook }

write_db $results/place.odb
write_def $results/place.def
