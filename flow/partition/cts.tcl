source $::env(PARTITION_SETTINGS)
set corners {SS FF}
source $::env(FLOW_SCRIPTS)/read_kit.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/2_place.odb
set sdc_file $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
source $KIT_PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(PNR_HOOKS)/partition_cts.tcl
source $::env(FLOW_SCRIPTS)/report_corners.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, balanced
# against their internal clock delay, and clock them well before the
# registers. Their clock pins are taken off the clock for the build and
# hung on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# port buffers
# Every port that switches gets a buffer of its own, also where timing
# repair would leave a port on the logic behind it.
buffer_ports -inputs -outputs
detailed_placement

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each SRAM gets a clock buffer of its own beside its clock pins, driven
# from the net above the nearest leaf buffer, so that it stands level with
# the leaves. Its 25 fF pins on a leaf net would slow the edges of that
# leaf's registers past the clock slew limit.
set leaf_drivers {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $clock_buffers $master] >= 0} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master]} {
      dict set leaf_drivers $net [[$net getFirstOutput] getInst]
    }
  }
}

set pins_by_macro {}
foreach iterm $macro_clock_pins {
  dict lappend pins_by_macro [$iterm getInst] $iterm
}
set halo_x [expr {round(([lindex $macro_halo 0] + 1.0) * $dbu)}]
dict for {macro pins} $pins_by_macro {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]

  set leaf NULL
  set best_distance 0
  dict for {net driver} $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "NULL" || $distance < $best_distance} {
      set leaf $driver
      set best_distance $distance
    }
  }
  set parent [[$leaf findITerm A] getNet]

  set name [string map {\\ "" [ _ ] _ . _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [$macro getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo_x - [[$leaf getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo_x}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock: [$macro getName] on [$buffer getName], beside [$leaf getName] on [$parent getName]"
}
detailed_placement

# scan chains in leaf order
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that it stands.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/3_cts_skew_before_repair.rpt

# timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# reports
global_connect
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/3_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/3_cts_skew.rpt
report_clock_latency -digits 1 > $reports/3_cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/3_cts_hold.rpt
set paths_report $reports/3_cts_paths.rpt
source $::env(FLOW_SCRIPTS)/report_paths.tcl
report_cell_usage

write_db $::env(RESULTS)/3_cts.odb

set summary [open $reports/3_cts_summary.txt w]
puts $summary [corner_summary $corners]
puts $summary [cell_summary]
close $summary
