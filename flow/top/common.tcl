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

# a hook of the router's own, where one is given
proc run_hook {name} {
    set hook [file join $::env(HOOKS_DIR) top_$name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# straight pieces of a net's routed wire, as {layer x0 y0 x1 y1} in microns
proc wire_segments {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set layer [$decoder getLayer]
            lassign [$decoder getPoint] x y
            if {[llength $previous] && [lindex $previous 0] eq $layer} {
                lassign $previous - px py
                lappend segments [list $layer [to_um [expr {min($x, $px)}]] [to_um [expr {min($y, $py)}]] \
                    [to_um [expr {max($x, $px)}]] [to_um [expr {max($y, $py)}]]]
            }
            set previous [list $layer $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [llength $previous]} {
            lset previous 0 [$decoder getLayer]
        }
    }
    return $segments
}
