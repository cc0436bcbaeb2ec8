source $::env(KIT_TCL)
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS [list [file join $::env(PARTITION_VIEWS) binner_partition.lef]]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The power grid covers the whole die, so its layers are left out to show the cells.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
