source $::env(KIT_TCL)
set views $::env(TOP_VIEWS)

proc fail {message} {
    puts "FAIL load_views: $message"
    exit 1
}

# Any warning or error while a view is read fails the check.
proc load_view {label command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
    if {$failed} { fail "$label: $message" }
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} { fail "$label: $line" }
    }
    puts "PASS load_views: $label"
}

# abstract
read_lef $TECH_LEF
load_view "abstract [file tail $views/binner.lef]" [list read_lef $views/binner.lef]
set master [[ord::get_db] findMaster binner]
if {$master eq "NULL"} { fail "no binner in the abstract" }
set pins [dict create]
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set pins [$mterm getName] [lsort -unique $layers]
}
set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "info load_views: [dict size $pins] pins, VDD on [dict get $pins VDD], VSS on [dict get $pins VSS], obstructions on $obstructions"

# signal pins on the outline
set width [$master getWidth]
set height [$master getHeight]
set edges [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0} { set edge west } elseif {[$box xMax] == $width} { set edge east } \
                elseif {[$box yMin] == 0} { set edge south } elseif {[$box yMax] == $height} { set edge north }
            set layer [[$box getTechLayer] getName]
        }
    }
    if {$edge eq ""} { fail "pin [$mterm getName] is not on the outline" }
    dict incr edges "$edge $layer"
    dict set pin_layers [$mterm getName] $layer
}
puts "info load_views: signal pins by edge and layer: $edges"

# supply pins under every bump point
set file [open $::env(BUMPS)]
set sources [read $file]
close $file
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
    if {![regexp -line "^sources\\.$net_name = (.*)\$" $sources -> list]} { fail "no $net_name bump points" }
    set boxes [concat {*}[lmap mpin [[$master findMTerm $net_name] getMPins] { $mpin getGeometry }]]
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
    foreach {- x y} $points {
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set covered 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set covered 1; break }
        }
        if {!$covered} { fail "$net_name bump point [expr {$x / double($units)}] [expr {$y / double($units)}] lies on no pin" }
    }
    puts "info load_views: [expr {[llength $points] / 3}] $net_name bump points, each on a pin shape"
}

# timing models
# A session with models of both modes would compare them as one cell at
# several corners, and the shift models add a period check on axi_clk. Each
# shift model is read in its own check session instead.
foreach corner {SS TT FF} {
    load_view "timing model binner_$corner.lib" [list read_liberty $views/binner_$corner.lib]
}

# parasitics, on the routed netlist
foreach lef [concat $CELL_LEFS $MACRO_LEFS [list $::env(PARTITION_VIEWS)/binner_partition.lef]] {
    read_lef $lef
}
foreach lib [concat $SLOW_LIBS [list $::env(PARTITION_VIEWS)/binner_partition_SS.lib]] {
    read_liberty $lib
}
read_verilog $::env(TOP_RESULTS)/final.v
link_design binner
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set abstract_pins [lsort [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; $mterm getName }]]
set missing [lmap pin $abstract_pins { if {$pin in $ports} continue; set pin }]
set extra [lmap port $ports { if {$port in $abstract_pins} continue; set port }]
if {[llength $missing] || [llength $extra]} {
    fail "the abstract's pins differ from the routed netlist's ports: [lrange $missing 0 4] only in the abstract, [lrange $extra 0 4] only in the netlist"
}
puts "info load_views: the abstract's [llength $abstract_pins] signal pins are the ports of the routed netlist"

# antenna figures, against the routed netlist
# Each signal pin must carry the gate area of an input or the diffusion area
# of an output, on its own layer, equal to the sum over the cells that its
# net reaches. Any other figure that a pin carries must match too.
set file [open $::env(CELL_ANTENNA)]
set cell_antenna [dict create]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (\S+) (INPUT|OUTPUT|INOUT) (\S+) (\S+)$} $line -> cell cell_pin - gate diffusion]} {
        dict set cell_antenna "$cell $cell_pin" [list $gate $diffusion]
    }
}
close $file
if {[dict size $cell_antenna] == 0} { fail "no cell pins in $::env(CELL_ANTENNA)" }
set file [open $views/binner.lef]
set written [dict create]
set pin ""
foreach line [split [read $file] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
    if {[regexp {^  END (\S+)$} $line]} { set pin "" }
    if {$pin ne "" && [regexp {ANTENNA(GATE|DIFF)AREA} $line]} {
        if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA ([0-9.]+) LAYER (\S+) ;$} $line -> kind value layer]} {
            fail "antenna: pin $pin has the unparsed line '[string trim $line]'"
        }
        if {[dict exists $written $pin $kind]} { fail "antenna: pin $pin has its [string tolower $kind] area twice" }
        dict set written $pin $kind [list $value $layer]
    }
}
close $file
set faults {}
set figures {GATE 0 DIFF 0}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    set sums {GATE 0.0 DIFF 0.0}
    set net [$bterm getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        set key "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
        if {![dict exists $cell_antenna $key]} {
            lappend faults "$name reaches $key, which has no measured figures"
            continue
        }
        lassign [dict get $cell_antenna $key] gate diffusion
        if {[$iterm isInputSignal]} { dict set sums GATE [expr {[dict get $sums GATE] + $gate}] }
        if {[$iterm isOutputSignal]} { dict set sums DIFF [expr {[dict get $sums DIFF] + $diffusion}] }
    }
    set needed [expr {[get_property $port direction] eq "input" ? "GATE" : "DIFF"}]
    foreach kind {GATE DIFF} {
        set sum [dict get $sums $kind]
        if {![dict exists $written $name $kind]} {
            if {$kind eq $needed || $sum > 0} {
                lappend faults "$name has no [string tolower $kind] area, [format %.6f $sum] um2 in the routed netlist"
            }
            continue
        }
        lassign [dict get $written $name $kind] value layer
        if {$layer ne [dict get $pin_layers $name]} {
            lappend faults "$name gives its [string tolower $kind] area on $layer, its pin is on [dict get $pin_layers $name]"
        }
        if {abs($value - $sum) > 1e-6} {
            lappend faults "$name [string tolower $kind] area $value um2 against [format %.6f $sum] um2 in the routed netlist"
        }
        dict incr figures $kind
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "FAIL load_views: antenna: $fault" }
    fail "antenna: [llength $faults] faults"
}
puts "PASS load_views: antenna figures of [llength $abstract_pins] signal pins, [dict get $figures GATE] gate and [dict get $figures DIFF] diffusion areas as in the routed netlist"

foreach corner {SS TT FF} {
    load_view "parasitics binner_$corner.spef" [list read_spef $views/binner_$corner.spef]
}

# stand-alone constraints
foreach sdc $::env(HANDOFF_SDCS) {
    load_view "constraints [file tail $sdc]" [list read_sdc $sdc]
}
