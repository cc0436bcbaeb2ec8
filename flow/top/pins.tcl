proc track_origin_step {layer_name axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    lassign [$grid getGridPattern$axis 0] origin count step
    return [list [to_um $origin] [to_um $step]]
}

proc nearest_track {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# west edge
# Listed north to south. The geometry stream sits nearest the centre channel,
# where the spine leaves the top's logic, and the clocks sit mid-edge.
set west_order [list geom_valid geom_ready]
for {set i 127} {$i >= 0} {incr i -1} { lappend west_order "geom_data\[$i\]" }
lappend west_order clk rst_n axi_clk axi_rst_n
foreach {name bits} {awvalid 0 awready 0 awaddr 12 wvalid 0 wready 0 wdata 32 wstrb 4
                     bvalid 0 bready 0 bresp 2 arvalid 0 arready 0 araddr 12
                     rvalid 0 rready 0 rdata 32 rresp 2} {
    if {$bits == 0} {
        lappend west_order s_axi_$name
    } else {
        for {set i [expr {$bits - 1}]} {$i >= 0} {incr i -1} { lappend west_order "s_axi_$name\[$i\]" }
    }
}
lappend west_order scan_en
foreach name {scan_in scan_out} {
    for {set i 0} {$i < 36} {incr i} { lappend west_order "$name\[$i\]" }
}

lassign [track_origin_step $west_pin_layer Y] origin step
set west_top [expr {$north_y - 2.0}]
set west_bottom [expr {$strip + 2.0}]
set pitch [expr {floor(($west_top - $west_bottom) / ([llength $west_order] - 1) / $step) * $step}]
set y [nearest_track [expr {($west_top + $west_bottom + $pitch * ([llength $west_order] - 1)) / 2.0}] $origin $step]
foreach name $west_order {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: port $name of the west order is not in the netlist"
    }
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
puts "pins: [llength $west_order] west pins at a [format %.3f $pitch] um pitch"

# raster links
# Each port stands straight over or under the partition pin that it serves,
# on the nearest free track, so the link leaves the partition without a jog.
lassign [track_origin_step $edge_pin_layer X] origin step
set raster_ports 0
for {set p 0} {$p < 8} {incr p} {
    set inst [$block findInst u_partition_$p]
    set edge_y [expr {$p < 4 ? $height : 0.0}]
    set used [dict create]
    foreach mterm [[$inst getMaster] getMTerms] {
        set partition_pin [$mterm getName]
        if {![regexp {^rast_(valid|ready|data\[\d+\])$} $partition_pin -> field]} continue
        set box [[$inst getITerm $mterm] getBBox]
        set x [nearest_track [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] $origin $step]
        while {[dict exists $used $x]} {
            set x [expr {$x + $step}]
        }
        dict set used $x 1
        place_pin -pin_name rast${p}_$field -layer $edge_pin_layer -location [list $x $edge_y] -force_to_die_boundary
        incr raster_ports
    }
}
puts "pins: $raster_ports raster pins over their partitions"

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}
