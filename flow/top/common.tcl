proc to_um {value} {
    return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
    return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_down {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        set t [expr {$x % $y}]
        set x $y
        set y $t
    }
    return [expr {$a / $x * $b}]
}

# The partitions' views follow the cells' corner names: slow SS, typical TT, fast FF.
proc read_top_liberty {corners} {
    global SLOW_LIBS TYPICAL_LIBS FAST_LIBS
    set names {slow {SLOW_LIBS SS} typical {TYPICAL_LIBS TT} fast {FAST_LIBS FF}}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        lassign [dict get $names $corner] variable view
        set files [concat [set $variable] [list [file join $::env(PARTITION_VIEWS) binner_partition_$view.lib]]]
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}
