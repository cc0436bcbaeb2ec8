source $::env(KIT_TCL)
set corner $::env(INSERTION_CORNER)

proc fail {message} {
  puts "FAIL clock_insertion $::corner: $message"
  exit 1
}

# inputs
set top_spef $::env(INSERTION_TOP_SPEF)
set partition_spef $::env(INSERTION_PARTITION_SPEF)
foreach file [list $::env(INSERTION_TOP_NETLIST) $::env(INSERTION_PARTITION_NETLIST) $top_spef $partition_spef \
                $::env(INSERTION_SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# libraries of the corner
switch -- $corner {
  slow { set corner_libs $SLOW_LIBS }
  typical { set corner_libs $TYPICAL_LIBS }
  fast { set corner_libs $FAST_LIBS }
  default { fail "unknown corner" }
}
foreach lib [concat $corner_libs $MACRO_LIBS] {
  read_liberty $lib
}

# both levels, flat
read_verilog $::env(INSERTION_PARTITION_NETLIST)
read_verilog $::env(INSERTION_TOP_NETLIST)
link_design binner
set copies [get_cells -filter "ref_name == binner_partition" *]
if {[llength $copies] != 8} {
  fail "[llength $copies] partition copies in the top netlist, not 8"
}
read_spef $top_spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $partition_spef
}

set clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# arrival at every flop and macro clock pin, from the block's clock pin
# The early arrival takes the early derate and the late one the late derate,
# so the range holds both.
set read 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set path [get_full_name $pin]
    set group [expr {[string match u_partition_* $path] ? "partitions" : "top"}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell]} {
      set group "$group macros"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no arrival at $path"
      }
    }
    dict lappend groups $group [list $early $late]
  }
  if {[dict size $groups] == 0} {
    fail "no registers on clock $name"
  }
  foreach group [lsort [dict keys $groups]] {
    set pairs [dict get $groups $group]
    set first [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set last [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]] \
      / [llength $pairs]}]
    puts [format "clock_insertion %s %s %s: %d pins, %.1f to %.1f ps, mean %.1f ps" \
      $corner $name $group [llength $pairs] $first $last $mean]
    incr read
  }
}
if {$read == 0} {
  fail "no clocks"
}

# slack between the two clocks
# An offset of axi_clk against clk at the pins moves these paths one for one.
# Constraints that carry the phase window in the uncertainty between the
# clocks (the 900 MHz grade's) have it taken out here, so that each slack is
# the offset that the paths allow: the uncertainty of the clocks themselves
# stays.
foreach {from to} {clk axi_clk axi_clk clk} {
  unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup -hold
}
foreach {launch capture} {clk axi_clk axi_clk clk} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $check path from $launch to $capture"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      fail "no $check slack from $launch to $capture"
    }
    puts [format "clock_insertion %s %s to %s: worst %s slack %.1f ps, endpoint %s" $corner $launch $capture \
      $check $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}
puts "clock_insertion $corner done"
