# A good floorplan with six faults put in, for the floorplan check to find.
source $::env(KIT_TCL)
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS [list [file join $::env(PARTITION_VIEWS) binner_partition.lef]]] {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channel between partitions 4 and 5 widened to over 12 um
set inst [$block findInst u_partition_5]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * $dbu}] $y
$inst setPlacementStatus FIRM

# partition 2 mirrored like the south row
set inst [$block findInst u_partition_2]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM

# keep-out rounded inward by one site
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
        odb::dbBlockage_destroy $blockage
        lassign $corner x0 y0 x1 y1
        odb::dbBlockage_create $block [expr {$x0 + 54}] $y0 $x1 $y1
        break
    }
}

# a tap cell inside the keep-out
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[string match TAP* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]
        break
    }
}

# a raster pin moved to the west edge
set bpin [lindex [[$block findBTerm "rast1_data\[0\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm "rast1_data\[0\]"]]
odb::dbBox_create $bpin $layer 0 [expr {100 * $dbu}] 48 [expr {100 * $dbu + 24}]
$bpin setPlacementStatus PLACED

# a signal wire on M7 over the top's own logic
set net [[$block findBTerm geom_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M7] ROUTED
$encoder addPoint [expr {20 * $dbu + 16}] [expr {20 * $dbu}]
$encoder addPoint [expr {20 * $dbu + 16}] [expr {30 * $dbu}]
$encoder end

write_def $::env(BAD_DEF)
