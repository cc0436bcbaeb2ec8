source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
file mkdir $results

# libraries and netlist
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS [list [file join $::env(PARTITION_VIEWS) binner_partition.lef]]] {
    read_lef $lef
}
read_top_liberty {slow}
read_verilog $::env(TOP_NETLIST)
link_design $design

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grids
set site_count [dict create]
foreach inst [$block getInsts] {
    set site [[$inst getMaster] getSite]
    if {$site ne "NULL"} { dict incr site_count [$site getName] }
}
set site_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $site_count] 0]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# Partition origins are kept on a common multiple of the site width and the
# pitch of every vertical layer that carries a partition pin, so that each pin
# of every copy, mirrored or not, lies on the top's own tracks.
set partition_master [$db findMaster binner_partition]
set partition_width [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]
set pin_layers {}
foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getDirection] eq "VERTICAL"} {
                dict set pin_layers [$layer getName] 1
            }
        }
    }
}
set x_grid_dbu [$site getWidth]
foreach layer_name [dict keys $pin_layers] {
    set x_grid_dbu [lcm $x_grid_dbu [[$tech findLayer $layer_name] getPitchX]]
}
set x_grid [to_um $x_grid_dbu]
puts "floorplan: site $site_name $site_width x $row_height um, partition pin layers [dict keys $pin_layers], x grid $x_grid um"

# outline
# H = 2h + c + s sets the outline, unless the north row (4w + 30 + 10 + west
# strip) needs more than 4W/5. The edge strips then take the extra height, so
# the centre channel stays as it is.
set strip [snap_up $strip_minimum $row_height]
set west_strip [snap_up $strip_minimum $x_grid]
set row_channel [expr {[snap_up [expr {$partition_width + $row_channel_target}] $x_grid] - $partition_width}]
set row_length [expr {4 * $partition_width + 3 * $row_channel}]
set height_by_rows [expr {2 * $partition_height + $centre_channel_target + 2 * $strip}]
set height_by_row_length [expr {($row_length + $keepout_gap_minimum + $west_strip) / (1.0 - $keepout_width_share) / 2.0}]
if {$height_by_row_length > $height_by_rows} {
    set height [snap_up $height_by_row_length $row_height]
    set strip [snap_down [expr {($height - 2 * $partition_height - $centre_channel_target) / 2.0}] $row_height]
} else {
    set height [snap_down $height_by_rows $row_height]
}
set width [expr {2 * $height}]
set row_room [expr {(1.0 - $keepout_width_share) * $width}]
if {$row_length + $row_channel_target + $west_strip > $row_room} {
    error "floorplan: north row needs [format %.3f [expr {$row_length + $row_channel_target + $west_strip}]] um, over [format %.3f $row_room] um west of the keep-out"
}
puts "floorplan: partition $partition_width x $partition_height um, die $width x $height um"
puts "floorplan: north row needs [format %.3f [expr {$row_length + $row_channel_target + $west_strip}]] um of [format %.3f $row_room] um west of the keep-out"

initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $KIT_PLATFORM_DIR/openRoad/make_tracks.tcl

# keep-out
# Rounded outward: the box starts at or west of 4W/5 and at or south of 7H/10.
set keepout_x [snap_down [expr {$width - $keepout_width_share * $width}] $site_width]
set keepout_y [snap_down [expr {$height - $keepout_height_share * $height}] $row_height]
set keepout [list $keepout_x $keepout_y $width $height]
set keepout_dbu [lmap value $keepout { to_dbu $value }]
odb::dbBlockage_create $block {*}$keepout_dbu
set keepout_level [[$tech findLayer $keepout_top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $keepout_level} {
        odb::dbObstruction_create $block $layer {*}$keepout_dbu
    }
}
puts "floorplan: keep-out [format {%.3f %.3f %.3f %.3f} {*}$keepout] um, [format %.3f [expr {$width - $keepout_x}]] x [format %.3f [expr {$height - $keepout_y}]] um"

# partitions
# North row from the west strip, in R0, so that the inner edge (the
# partition's south edge) faces the centre channel.
set north_y [snap_down [expr {min($height - $strip - $partition_height, $strip + $partition_height + $centre_channel_target)}] $row_height]
for {set p 0} {$p < 4} {incr p} {
    if {$p == 0} {
        set x $west_strip
    } else {
        set x [snap_up [expr {$x + $partition_width + $row_channel_target}] $x_grid]
    }
    place_macro -macro_name u_partition_$p -location [list $x $north_y] -orientation R0 -exact
}
set north_end [expr {$x + $partition_width}]
if {$north_end + $keepout_gap_minimum > $keepout_x} {
    error "floorplan: north row ends at $north_end um, less than $keepout_gap_minimum um short of the keep-out at $keepout_x um"
}

# South row mirrored (MX) and flush with the east strip, leaving the
# southwest corner to the top's own logic.
set south_y $strip
set x [snap_down [expr {$width - $west_strip - $partition_width}] $x_grid]
for {set p 7} {$p >= 4} {incr p -1} {
    place_macro -macro_name u_partition_$p -location [list $x $south_y] -orientation MX -exact
    set x [snap_down [expr {$x - $row_channel_target - $partition_width}] $x_grid]
}
set positions [open $results/partitions.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "binner_partition"} {
        $inst setPlacementStatus FIRM
        puts $positions [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
        set box [$inst getBBox]
        puts "floorplan: [$inst getName] [$inst getOrient] [format {%.3f %.3f %.3f %.3f} [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]"
    }
}
close $positions
set centre_channel [expr {$north_y - $south_y - $partition_height}]
puts "floorplan: centre channel [format %.3f $centre_channel] um, north strip [format %.3f [expr {$height - $north_y - $partition_height}]] um, south strip $strip um"

# rows and taps
# Rows are cut back to the keep-out's west edge, because tapcell leaves rows
# under a placement blockage and would fill them with taps. The row that only
# touches the keep-out goes too, since its rail on the edge is blocked.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $keepout_dbu 1] || [$box xMax] <= [lindex $keepout_dbu 0]} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([lindex $keepout_dbu 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source [file join [file dirname [info script]] pins.tcl]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# scan flops and the partitions' chains
source [file join [file dirname [info script]] .. scripts scan_insert.tcl]
source [file join [file dirname [info script]] scan_through.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/floorplan.odb
write_def $results/floorplan.def
