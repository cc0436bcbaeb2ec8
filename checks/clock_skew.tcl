source $::env(KIT_TCL)
set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set label "$level $corner"
set spef $::env(SKEW_SPEF)

proc fail {message} {
  puts "FAIL clock_skew $::label: $message"
  exit 1
}

# inputs
foreach file [concat $::env(SKEW_NETLIST) $spef $::env(SKEW_SDC) $::env(SKEW_EXTRA_LIBS)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# libraries of the corner
switch -- $corner {
  slow { set corner_libs $SLOW_LIBS }
  fast { set corner_libs $FAST_LIBS }
  default { fail "unknown corner" }
}
foreach lib [concat $corner_libs $MACRO_LIBS $::env(SKEW_EXTRA_LIBS)] {
  read_liberty $lib
}
# design, parasitics and constraints
read_verilog $::env(SKEW_NETLIST)
link_design $::env(SKEW_TOP)
read_spef $spef

set clock_tree_built $::env(SKEW_CLOCK_TREE)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# the timer's own reports, kept beside the figures
with_output_to_variable latency {report_clock_latency -digits 1}
with_output_to_variable setup {report_clock_skew -setup -digits 1}
with_output_to_variable hold {report_clock_skew -hold -digits 1}
set reports [open $::env(SKEW_REPORT) w]
puts $reports "$latency\n$setup\n$hold"
close $reports

# Figures count the level's own flops, so macros' clock pins, clock gates
# and hardened partitions are left out, as sign-off leaves them out.
set read 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set early {}
  set late {}
  set slews {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set values {}
    foreach property {arrival_min_rise arrival_max_rise slew_max_rise} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no $property at [get_full_name $pin]"
      }
      lappend values $value
    }
    lassign $values minimum maximum slew
    lappend early $minimum
    lappend late $maximum
    lappend slews $slew
  }
  if {[llength $late] == 0} {
    fail "no flops on clock $name"
  }
  set first [tcl::mathfunc::min {*}$early]
  set last [tcl::mathfunc::max {*}$late]
  set middle [lmap minimum $early maximum $late {expr {($minimum + $maximum) / 2.0}}]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  set spread [tcl::mathfunc::max {*}[lmap value $middle {expr {abs($value - $mean)}}]]

  # sign-off's window for flops at ports, for information
  set window [expr {max(30.0, 0.05 * $period)}]
  puts [format "PASS clock_skew %s %s: %d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps,\
largest distance from the mean %.1f ps against a port window of %.0f ps, clock slew up to %.1f ps" \
    $label $name [llength $late] $first $last $mean [expr {$last - $first}] $spread $window \
    [tcl::mathfunc::max {*}$slews]]
  incr read
}
if {$read == 0} {
  fail "no clocks"
}
puts "clock_skew $label done"
