source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS [list [file join $::env(PARTITION_VIEWS) binner_partition.lef]]] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stage $::env(CHECK_STAGE)

# targets of the specification
set channel_limit 12.0
set keepout_width_share 0.2
set keepout_height_share 0.3
set keepout_top_layer M7
set keepout_gap_minimum 10.0
set top_chains 4
set partition_chains 4

set failures 0
proc result {name passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

proc box_um {box} {
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set tolerance 0.0005

# outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 width height
result outline [expr {$die_x0 == 0 && $die_y0 == 0 && abs($width - 2 * $height) < $tolerance}] \
    [format "%.3f x %.3f um, ratio %.4f" $width $height [expr {$width / $height}]]

# partitions
set north {}
set south {}
set orient_faults {}
for {set p 0} {$p < 8} {incr p} {
    set inst [$block findInst u_partition_$p]
    if {$inst eq "NULL"} {
        lappend orient_faults "u_partition_$p missing"
        continue
    }
    set box [box_um [$inst getBBox]]
    set wanted [expr {$p < 4 ? "R0" : "MX"}]
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set in_row [expr {$p < 4 ? $centre_y > $height / 2.0 : $centre_y < $height / 2.0}]
    if {[$inst getOrient] ne $wanted || !$in_row || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend orient_faults "u_partition_$p [$inst getOrient] [$inst getPlacementStatus] at [format {%.3f %.3f} {*}[lrange $box 0 1]]"
    }
    if {$p < 4} { lappend north [list u_partition_$p {*}$box] } else { lappend south [list u_partition_$p {*}$box] }
    set partition_box($p) $box
}
result partitions [expr {[llength $orient_faults] == 0}] \
    [expr {[llength $orient_faults] ? [join $orient_faults {, }] : "0 to 3 north in R0, 4 to 7 south in MX, fixed"}]

# Every signal pin of every partition copy must sit on one of the top's own
# tracks of its layer, mirrored copies too.
set off_track {}
for {set p 0} {$p < 8} {incr p} {
    set inst [$block findInst u_partition_$p]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        set rect [$iterm getBBox]
        if {[$layer getDirection] eq "VERTICAL"} {
            lassign [$grid getGridPatternX 0] origin count step
            set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        } else {
            lassign [$grid getGridPatternY 0] origin count step
            set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        }
        if {($centre - $origin) % $step} { lappend off_track "u_partition_$p/[[$iterm getMTerm] getName]" }
    }
}
result partition-tracks [expr {[llength $off_track] == 0}] \
    [expr {[llength $off_track] ? "[llength $off_track] pins off the top's tracks, first [join [lrange $off_track 0 3] {, }]" : "every partition signal pin on a top track"}]

# channels
set channels {}
set channel_faults {}
foreach row [list $north $south] {
    set sorted [lsort -real -index 1 $row]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set west [lindex $sorted [expr {$i - 1}]]
        set east [lindex $sorted $i]
        set gap [expr {[lindex $east 1] - [lindex $west 3]}]
        lappend channels [format "%s-%s %.3f" [string range [lindex $west 0] end end] [string range [lindex $east 0] end end] $gap]
        if {$gap <= 0 || $gap > $channel_limit + $tolerance} { lappend channel_faults [lindex $channels end] }
    }
}
if {[llength $north] && [llength $south]} {
    set north_bottom [tcl::mathfunc::min {*}[lmap item $north { lindex $item 2 }]]
    set south_top [tcl::mathfunc::max {*}[lmap item $south { lindex $item 4 }]]
    set gap [expr {$north_bottom - $south_top}]
    lappend channels [format "centre %.3f" $gap]
    if {$gap <= 0 || $gap > $channel_limit + $tolerance} { lappend channel_faults [lindex $channels end] }
}
result channels [expr {[llength $channel_faults] == 0}] \
    "[join $channels {, }] um[expr {[llength $channel_faults] ? ", over $channel_limit um or closed: [join $channel_faults {, }]" : ""}]"

# keep-out
# The blockage must reach from the northeast corner to at least W/5 west and
# 3H/10 south, and stop within one site and one row of that.
set site [[lindex [$block getRows] 0] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set keepout_width [expr {$keepout_width_share * $width}]
set keepout_height [expr {$keepout_height_share * $height}]
set keepout {}
foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    lassign $box x0 y0 x1 y1
    if {abs($x1 - $width) < $tolerance && abs($y1 - $height) < $tolerance && ![$blockage isSoft]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    result keep-out 0 "no hard placement blockage at the northeast corner"
    set keepout [list [expr {$width - $keepout_width}] [expr {$height - $keepout_height}] $width $height]
} else {
    lassign $keepout x0 y0
    set size_x [expr {$width - $x0}]
    set size_y [expr {$height - $y0}]
    result keep-out [expr {$size_x >= $keepout_width - $tolerance && $size_x < $keepout_width + $site_width
                         && $size_y >= $keepout_height - $tolerance && $size_y < $keepout_height + $row_height}] \
        [format "%.3f x %.3f um at %.3f %.3f, wanted %.3f x %.3f rounded outward" $size_x $size_y $x0 $y0 $keepout_width $keepout_height]
}

set keepout_level [[$tech findLayer $keepout_top_layer] getRoutingLevel]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lassign [box_um $box] x0 y0 x1 y1
    lassign $keepout k0 k1 k2 k3
    if {$x0 <= $k0 + $tolerance && $y0 <= $k1 + $tolerance && $x1 >= $k2 - $tolerance && $y1 >= $k3 - $tolerance} {
        lappend blocked_layers [$layer getName]
    }
}
set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $keepout_level && [$layer getName] ni $blocked_layers} {
        lappend missing [$layer getName]
    }
}
result keep-out-routing [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no routing blockage on [join $missing {, }]" : "routing blocked on [join [lsort -unique $blocked_layers] {, }]"}]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                set layer [expr {$via eq "NULL" ? [[$wire getBlockVia] getBottomLayer] : [$via getBottomLayer]}]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $keepout_level && [overlaps [box_um $wire] $keepout]} {
                lappend intruders "[$net getName] on [$layer getName]"
            }
        }
    }
}
result keep-out-empty [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] objects inside, first [join [lrange $intruders 0 4] {, }]" : "no cell and no wire up to $keepout_top_layer inside"}]

if {[info exists partition_box(3)]} {
    set gap [expr {[lindex $keepout 0] - [lindex $partition_box(3) 2]}]
    result keep-out-clearance [expr {$gap >= $keepout_gap_minimum - $tolerance}] [format "north row ends %.3f um short of the keep-out" $gap]
}

# pins
set pin_faults {}
set pin_counts [dict create west 0 north 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend pin_faults "$name unplaced"
        continue
    }
    lassign [box_um [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
    if {[regexp {^rast([0-7])_} $name -> link]} {
        set edge [expr {$link < 4 ? "north" : "south"}]
        set on_edge [expr {$link < 4 ? abs($y1 - $height) < $tolerance : abs($y0) < $tolerance}]
        if {$on_edge && [info exists partition_box($link)]} {
            lassign $partition_box($link) p0 q0 p1 q1
            set on_edge [expr {$x0 >= $p0 - $tolerance && $x1 <= $p1 + $tolerance}]
        }
    } elseif {[regexp {^(geom_|s_axi_|scan_|clk$|axi_clk$|rst_n$|axi_rst_n$)} $name]} {
        set edge west
        set on_edge [expr {abs($x0) < $tolerance}]
    } else {
        lappend pin_faults "$name has no edge"
        continue
    }
    if {$on_edge} {
        dict incr pin_counts $edge
    } else {
        lappend pin_faults "$name off the $edge edge"
    }
    if {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} { lappend pin_faults "$name in the keep-out" }
}
result pins [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, first [join [lrange $pin_faults 0 4] {, }]" : "west [dict get $pin_counts west], north [dict get $pin_counts north] over partitions 0 to 3, south [dict get $pin_counts south] under 4 to 7"}]

# a wire's centre line against a box shrunk by the tolerance
proc touches {line box} {
    lassign $line x0 y0 x1 y1
    lassign $box b0 b1 b2 b3
    set tolerance $::tolerance
    return [expr {max($x0, $b0 + $tolerance) <= min($x1, $b2 - $tolerance) && max($y0, $b1 + $tolerance) <= min($y1, $b3 - $tolerance)}]
}

# routed signal wires
# Nothing is routed in the keep-out up to its top layer, and M7 carries
# signals only over the partitions.
set over_layer_level [[$tech findLayer $partition_only_layer] getRoutingLevel]
set wire_faults {}
set net_segments [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set segments [wire_segments $wire]
    dict set net_segments [$net getName] $segments
    foreach segment $segments {
        set layer [lindex $segment 0]
        set level [$layer getRoutingLevel]
        set box [lrange $segment 1 end]
        if {$level <= $keepout_level && [touches $box $keepout]} {
            lappend wire_faults "[$net getName] on [$layer getName] in the keep-out"
            break
        }
        if {$level == $over_layer_level} {
            lassign $box x0 y0 x1 y1
            set covered 0
            foreach {p partition} [array get partition_box] {
                lassign $partition p0 q0 p1 q1
                if {$x0 >= $p0 - $tolerance && $x1 <= $p1 + $tolerance && $y0 >= $q0 - $tolerance && $y1 <= $q1 + $tolerance} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend wire_faults "[$net getName] on [$layer getName] outside the partitions"
                break
            }
        }
    }
}
result routed-wires [expr {[llength $wire_faults] == 0}] \
    [expr {[llength $wire_faults] ? "[llength $wire_faults] nets, first [join [lrange $wire_faults 0 4] {, }]" : "none in the keep-out, $partition_only_layer only over the partitions"}]

# routing layers, against the limits of the sign-off configuration
set file [open $::env(CHECK_LIMITS)]
set limits [read $file]
close $file
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set limit_supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set above {}
foreach setting [list $signal_layers $clock_layers] {
    if {[[$tech findLayer [lindex [split $setting -] end]] getRoutingLevel] > $limit_level} {
        lappend above "setting $setting"
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set level [expr {$supply ? $limit_supply_level : $limit_level}]
    if {[dict exists $net_segments [$net getName]]} {
        foreach segment [dict get $net_segments [$net getName]] {
            set layer [lindex $segment 0]
            if {[$layer getRoutingLevel] > $level} {
                lappend above "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
                lappend above "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set level [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply_level : $limit_level}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $level} { lappend above "pin [$bterm getName]" }
        }
    }
}
result routing-layers [expr {[llength $above] == 0}] \
    "signal $signal_layers, clock $clock_layers, limit $limit_layer, supply $limit_supply_layer[expr {[llength $above] ? ": [join [lrange [lsort -unique $above] 0 4] {, }]" : ""}]"

# utilization
set core [box_um [$block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
puts [format "info utilization           %.1f %% (cells, taps and partitions over the core)" [expr {100.0 * $used / $core_area}]]

# scan chains
proc next_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst [[$inst findITerm QN] getNet]]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [list buffer $inst [$output getNet]] }
            }
        }
    }
    return $found
}

# through buffers only, as repair leaves them
proc reaches {net target} {
    set frontier [list $net]
    set seen [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$target in [concat [$net getITerms] [$net getBTerms]]} { return 1 }
        foreach item [next_nets $net] {
            lassign $item kind inst next
            if {$kind eq "buffer"} { lappend frontier $next }
        }
    }
    return 0
}

# the port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return none }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return [$driver getName]
        }
    }
    return none
}

proc trace_chain {start_net end_port} {
    set chain {}
    set frontier [list $start_net]
    set seen [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $end_port} { return [list 1 $chain] }
        }
        foreach item [next_nets $net] {
            lassign $item kind inst next
            if {$next eq "NULL"} continue
            if {$kind eq "flop"} {
                lappend chain [$inst getName]
                set frontier [list $next]
                break
            }
            lappend frontier $next
        }
    }
    return [list 0 $chain]
}

set chain_faults {}
set lengths {}
set chained [dict create]
for {set k 0} {$k < $top_chains + 8 * $partition_chains} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
        lappend chain_faults "chain $k has no ports"
        continue
    }
    if {$k >= $top_chains} {
        set p [expr {($k - $top_chains) / $partition_chains}]
        set j [expr {($k - $top_chains) % $partition_chains}]
        set inst [$block findInst u_partition_$p]
        set partition_out [[$inst findITerm "scan_out\[$j\]"] getNet]
        if {![reaches [$in_port getNet] [$inst findITerm "scan_in\[$j\]"]]
            || $partition_out eq "NULL" || ![reaches $partition_out $out_port]} {
            lappend chain_faults "chain $k does not pass through u_partition_$p chain $j"
        }
        continue
    }
    if {$stage eq "floorplan"} continue
    lassign [trace_chain [$in_port getNet] "scan_out\[$k\]"] reached flops
    if {!$reached || [llength $flops] == 0} {
        lappend chain_faults "chain $k broken after [llength $flops] flops"
    }
    lappend lengths [llength $flops]
    set roots {}
    foreach flop $flops {
        dict set chained $flop 1
        dict set roots [clock_root [[$block findInst $flop] findITerm CLK]] 1
    }
    if {[dict size $roots] > 1} { lappend chain_faults "chain $k mixes clocks [dict keys $roots]" }
}
if {$stage ne "floorplan"} {
    set loose 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
            incr loose
        }
    }
    if {$loose} { lappend chain_faults "$loose scan flops on no chain" }
}
result scan-chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {, }] : ($stage eq "floorplan" ? "32 partition chains through, top chains stitched after placement" : "top chains of [join $lengths {, }] flops, 32 partition chains through")}]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
