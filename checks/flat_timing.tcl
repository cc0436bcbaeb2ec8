source $::env(KIT_TCL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set report $::env(FLAT_REPORT)

proc fail {message} {
  puts "FAIL flat_timing $::label: $message"
  exit 1
}

# inputs
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $top_spef $partition_spef $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    set folder [file dirname $file]
    set present [expr {[file isdirectory $folder] ? [lsort [glob -nocomplain -tails -directory $folder *]] : "no folder"}]
    fail "$file is missing (in $folder: $present)"
  }
}

# libraries of the corner
switch -- $corner {
  slow { set corner_libs $SLOW_LIBS }
  fast { set corner_libs $FAST_LIBS }
  default { fail "unknown corner" }
}
foreach lib [concat $corner_libs $MACRO_LIBS] {
  read_liberty $lib
}

# both levels, flat
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design binner
set copies [get_cells -filter "ref_name == binner_partition" *]
if {[llength $copies] != 8} {
  fail "[llength $copies] partition copies in the top netlist, not 8"
}
foreach copy $copies {
  set inside [llength [get_cells [get_full_name $copy]/*]]
  if {$inside < 1000} {
    fail "[get_full_name $copy] holds $inside cells, so the partition netlist was not linked into it"
  }
}

# parasitics, each partition copy under its own instance
read_spef $top_spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $partition_spef
}

# The SDC measures port budgets from the mean clock arrival once the tree
# is built, so a run on placed databases keeps ideal clocks.
set clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every loaded net annotated
# Unloaded outputs, such as an adder's spare carry, carry no parasitics and
# are left out, as sign-off leaves them out. A net that crosses a partition
# edge is annotated in two parts, one from each level's parasitics, so the
# timer calls its driver partially annotated, and such drivers are counted
# apart.
proc driver_net {name} {
  # a port's net has the port's name
  if {[string first / $name] < 0} {
    return [get_nets -quiet $name]
  }
  return [get_nets -quiet -of_objects [get_pins -quiet $name]]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts {none 0 part 0}
set unloaded 0
set crossing 0
set examples {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section part
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set net [driver_net $name]
    set pins [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$net eq "" || $loads == 0} {
      incr unloaded
    } elseif {$section eq "part" && [llength [lsearch -all -inline [lmap pin $pins {get_property $pin is_hierarchical}] 1]]} {
      incr crossing
    } else {
      dict incr counts $section
      if {[llength $examples] < 5} {
        lappend examples $name
      }
    }
  } elseif {[string trim $line] ne ""} {
    fail "unread line in the parasitic annotation report: $line"
  }
}
if {$section eq ""} {
  fail "the parasitic annotation report is empty"
}
set unannotated [dict get $counts none]
set partial [dict get $counts part]

# slack
set status 0
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report.hold.rpt
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  if {![string is double -strict $worst] || abs($worst) > 1e-3} {
    fail "$check slack could not be read ($worst); no constrained path"
  }
  set failing [sta::endpoint_violation_count $delay]

  # Port paths are counted apart, since their budgets count from the mean
  # clock arrival, which in a flat run takes in the partitions' flops too.
  set at_ports 0
  if {$failing > 0} {
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count [expr {$failing + 10}] \
        -endpoint_path_count 1] {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      if {[string first / $from] < 0 || [string first / $to] < 0} {
        incr at_ports
      }
    }
  }
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set ends [expr {$path eq "" ? "no path" : "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"}]
  set text [format "%s: worst %.1f ps, total %.1f ps, %d endpoints failing (%d on port paths), worst path %s" \
    $check [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing $at_ports $ends]
  if {$worst < 0} {
    puts "FAIL flat_timing $label $text"
    set status 1
  } else {
    puts "PASS flat_timing $label $text"
  }
}
if {$unannotated + $partial > 0} {
  puts "FAIL flat_timing $label parasitics: $unannotated drivers without parasitics, $partial in part ([join $examples {, }]), $crossing across partition edges"
  set status 1
} else {
  puts "PASS flat_timing $label parasitics: every loaded driver annotated ($crossing across partition edges, $unloaded unloaded outputs left out)"
}
puts "flat_timing $label done"
exit $status
