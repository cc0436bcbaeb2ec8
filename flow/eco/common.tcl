proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# the port that clocks a pin, up through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
        if {$iterm eq "NULL"} { return none }
    }
    return none
}

# Fillers near the given cells give way before legalizing; afterwards each
# goes back, with its name and place, unless a new cell now covers it.
proc remove_fillers_near {block insts reach_x reach_y} {
    set records {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        foreach other [$block getInsts] {
            if {![[$other getMaster] isFiller]} continue
            lassign [$other getLocation] ox oy
            if {abs($ox - $x) <= $reach_x && abs($oy - $y) <= $reach_y} {
                lappend records [list [$other getName] [[$other getMaster] getName] $ox $oy [$other getOrient]]
                odb::dbInst_destroy $other
            }
        }
    }
    return $records
}

proc restore_fillers {block records insts} {
    set boxes [lmap inst $insts { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set db [ord::get_db]
    set removed {}
    foreach record $records {
        lassign $record name master_name x y orient
        set master [$db findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set covered 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { set covered 1; break }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set filler [odb::dbInst_create $block $master $name]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
    }
    return $removed
}
