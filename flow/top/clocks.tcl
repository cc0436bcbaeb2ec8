# clock latency at the sinks, midway between early and late, in ps
proc sink_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_latency {pins clock corner} {
    set values {}
    foreach pin $pins {
        set value [sink_latency $pin $clock $corner]
        if {$value ne ""} { lappend values $value }
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The insertion delay that a partition view gives its clock pin, earliest
# and latest sink, for a rising edge at the given slew. Both are zero in a
# view written before the partition's tree.
proc view_insertion {view slew} {
    set file [open [file join $::env(PARTITION_VIEWS) binner_partition_$view.lib]]
    set text [read $file]
    close $file
    set pin [string first {pin("clk")} $text]
    set result {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first $kind $text $pin]
        if {$pin < 0 || $at < 0} { return {0.0 0.0} }
        regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at [expr {$at + 600}]] -> template values
        set values [split $values ,]
        if {[llength $values] == 1} {
            lappend result [lindex $values 0]
            continue
        }
        set template_at [string first "lu_table_template($template)" $text]
        regexp {index_1\("([^"]+)"\)} [string range $text $template_at [expr {$template_at + 300}]] -> index
        set index [split $index ,]
        set k 1
        while {$k < [llength $index] - 1 && [lindex $index $k] < $slew} { incr k }
        set x0 [lindex $index [expr {$k - 1}]]
        set x1 [lindex $index $k]
        set y0 [lindex $values [expr {$k - 1}]]
        set y1 [lindex $values $k]
        lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $result
}

# Each partition's clock pin counts with its view's insertion delay added,
# so that its figures compare with the top's own registers.
proc report_tree_latency {stage} {
    set partition_pins [get_pins u_partition_*/clk]
    set lines {}
    foreach {corner view} {slow SS fast FF} {
        foreach clock {clk axi_clk} {
            set groups [dict create registers {}]
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                if {[get_full_name $pin] in [lmap item $partition_pins { get_full_name $item }]} continue
                set value [sink_latency $pin $clock $corner]
                if {$value ne ""} { dict lappend groups registers $value }
            }
            if {$clock eq "clk"} {
                dict set groups partitions {}
                set insertions {}
                foreach pin $partition_pins {
                    set value [sink_latency $pin $clock $corner]
                    set slew [get_property -object_type pin $pin slew_max]
                    lassign [view_insertion $view $slew] early late
                    lappend insertions $early $late
                    if {$value ne ""} { dict lappend groups partitions [expr {$value + ($early + $late) / 2.0}] }
                }
                dict set groups all [concat [dict get $groups registers] [dict get $groups partitions]]
            }
            dict for {group values} $groups {
                if {![llength $values]} continue
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
                lappend lines [format "%-6s %-8s %-10s %5d sinks  latency %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
                    $corner $clock $group [llength $values] $low $high $mean [expr {$high - $low}]]
                set ::tree_mean($corner,$clock,$group) $mean
            }
        }
        lappend lines [format "%-6s partition view insertion delay %.1f to %.1f ps (earliest to latest sink), counted at its midpoint" \
            $corner [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions]]
        with_output_to_variable latency [list report_clock_latency -include_internal_latency -corner $corner -digits 1]
        lappend lines $latency
    }
    set file [open [file join $::reports clock_$stage.txt] w]
    puts $file [join $lines \n]
    close $file
    puts "clock tree, $stage:\n[join $lines \n]"
}

# slack and size after a stage
proc report_stage_summary {stage file_name} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
            [expr {min(0.0, [worst_slack -corner $corner -max]) }] [total_negative_slack -corner $corner -max] \
            [expr {min(0.0, [worst_slack -corner $corner -min]) }] [total_negative_slack -corner $corner -min]]
        lappend lines [format "%-5s worst setup slack %7.1f ps, worst hold slack %7.1f ps" $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
    }
    lappend lines "$cells top cells without taps and fillers"
    set file [open $file_name w]
    puts $file [join $lines \n]
    close $file
    puts "$stage:\n[join $lines \n]"
}

# constraints behind a built tree
# axi_clk is derived at its own port, and once clocks are propagated the
# timer warns that no path leads there from clk. That is expected, because
# the latency counts from the port. Any other warning of the reading stops
# the stage. The first timing update warns of library arcs and tied pins, so
# it runs ahead of the reading.
proc read_tree_constraints {sdc_file} {
    set ::clock_tree_built 1
    report_worst_slack -max
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line] && ![string match {*STA-1062*axi_clk*} $line]} {
            error "constraints: $sdc_file: $line"
        }
    }
}

# The input ports' own hold margin is taken off their earliest input delay,
# and the paths between the clocks get their extra hold requirement, for
# the stages that repair hold. The sign-off constraints stay as written.
proc tighten_input_hold {} {
    # Only register endpoints: at an output port a minimum delay takes the
    # place of the port's own hold check, which the repair then left alone.
    foreach {launch capture crossing_extra} $::crossing_hold_extra {
        set_min_delay $crossing_extra -from [get_clocks $launch] -to [all_registers -clock $capture -data_pins]
        puts "$launch to $capture: hold repaired to $crossing_extra ps above the margin at registers"
    }
    set extra [expr {$::input_hold_margin - $::hold_margin}]
    if {$extra <= 0} return
    foreach {reference ports} [list $::outside $::geometry_inputs $::outside $::raster_inputs \
            $::outside [get_ports rst_n] $::outside $::scan_inputs \
            $::axi_outside $::axi_inputs $::axi_outside [get_ports axi_rst_n]] {
        set_input_delay {*}$reference -min [expr {-$extra}] $ports
    }
    puts "input ports: hold repaired to $::input_hold_margin ps, other paths to $::hold_margin ps"
    # Partition pins whose minimum input delay was raised from the top's
    # earliest arrival take the same margin: flat timing reads their hold
    # some 5 ps worse than the partition's views, as it does at the ports.
    # A minimum delay on those pins raises each path's hold requirement by
    # the extra margin and keeps its clocks, uncertainty and library hold.
    if {[llength $::partition_raised_pins]} {
        set pins [get_pins $::partition_raised_pins]
        set_min_delay $extra -to $pins
        puts "partition pins: hold repaired to $::input_hold_margin ps at [llength $pins] pins with raised budgets"
    }
}

