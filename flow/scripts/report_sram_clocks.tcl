# Clock arrival at each SRAM clock pin against the registers that the SRAM
# exchanges data with: those whose paths end at its inputs and those that
# capture its outputs. Sourced in a session of one corner, with the design,
# constraints, parasitics and propagated clocks loaded; writes $sram_report.
# Figures are rise arrivals in ps; a register's figure is the middle of its
# early and late arrival, as the project's clock skew check takes it.

proc sram_clock_arrival {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no $property at [get_full_name $pin]"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# the clock pins of the registers among the given pins' cells
proc sram_register_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $ref] || [string match ICG* $ref]} {
      continue
    }
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock]} {
      dict set clocks [get_full_name $clock] $clock
    }
  }
  return [dict values $clocks]
}

proc sram_mean {values} {
  if {![llength $values]} {
    return NaN
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set sram_lines {}
set sram_count 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {![string match fake* $ref]} {
    continue
  }
  set name [get_full_name $cell]
  set inputs {}
  set outputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {[string match *clk $port]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set launch [sram_register_clocks [get_fanin -to $inputs -flat -startpoints_only]]
  set capture [sram_register_clocks [get_fanout -from $outputs -flat -endpoints_only]]
  set launch_mean [sram_mean [lmap pin $launch {sram_clock_arrival $pin}]]
  set capture_mean [sram_mean [lmap pin $capture {sram_clock_arrival $pin}]]
  foreach pin $clock_pins {
    set arrival [sram_clock_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    lappend sram_lines [format "%-36s %-6s %7.1f %6.1f %7.1f %5d %7.1f %5d %7.1f %7.1f  %s" $name \
      [get_property $pin lib_pin_name] $arrival $slew $launch_mean [llength $launch] $capture_mean [llength $capture] \
      [expr {$arrival - $launch_mean}] [expr {$arrival - $capture_mean}] $driver]
    incr sram_count
  }
}
if {!$sram_count} {
  error "no SRAM clock pins"
}
set out [open $sram_report w]
puts $out "SRAM clock pins against their registers (ps, rise; register figures are means of the middle of early and late arrival)"
puts $out [format "%-36s %-6s %7s %6s %7s %5s %7s %5s %7s %7s  %s" macro pin arrival slew launch count capture count "-launch" "-capture" driver]
puts $out [join $sram_lines \n]
close $out
puts "SRAM clocks: $sram_count pins in $sram_report"
