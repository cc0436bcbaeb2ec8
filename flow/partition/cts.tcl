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
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, balanced
# against their internal clock delay, and clock them well before the
# registers. Their clock pins are taken off the clock for the build and
# hung on the register tree afterwards.
#
# Where the SRAM wrappers gate their clock pins (release 1.3), each pin is
# driven by a clock gate of its own, and the gate is taken off the clock in
# the same way: the tree is built to the registers and the registers' gates
# alone, and each SRAM's gate is hung on the register tree afterwards, in
# the place of the buffer below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
set sram_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sram_pins {}
    set other_loads {}
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend sram_pins $load
      } elseif {[$load isInputSignal]} {
        lappend other_loads [[$load getInst] getName]
      }
    }
    if {[llength $sram_pins] && [llength $other_loads]} {
      error "clock gate [$inst getName] drives both an SRAM and [lindex $other_loads 0]"
    }
    if {[llength $sram_pins]} {
      lappend sram_gates [list $inst $sram_pins]
    }
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
foreach gate $sram_gates {
  [[lindex $gate 0] findITerm CLK] disconnect
}
puts "clock: [llength $macro_clock_pins] SRAM clock pins and [llength $sram_gates] SRAM clock gates off the clock for the tree"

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

# the leaf buffer nearest to a point, and the position beside an SRAM's
# pins for a cell of the given width
proc nearest_leaf {pin_x pin_y} {
  set leaf NULL
  set best_distance 0
  dict for {net driver} $::leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "NULL" || $distance < $best_distance} {
      set leaf $driver
      set best_distance $distance
    }
  }
  return $leaf
}
proc beside_pins {pins width} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set box [[[lindex $pins 0] getInst] getBBox]
  set halo_x [expr {round(([lindex $::macro_halo 0] + 1.0) * $::dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo_x - $width}]
  } else {
    set x [expr {[$box xMax] + $halo_x}]
  }
  return [list $pin_x $pin_y $x]
}

set pins_by_macro {}
foreach iterm $macro_clock_pins {
  dict lappend pins_by_macro [$iterm getInst] $iterm
}
dict for {macro pins} $pins_by_macro {
  lassign [beside_pins $pins 0] pin_x pin_y
  set leaf [nearest_leaf $pin_x $pin_y]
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
  lassign [beside_pins $pins [[$leaf getMaster] getWidth]] pin_x pin_y x
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock: [$macro getName] on [$buffer getName], beside [$leaf getName] on [$parent getName]"
}

# A gated SRAM clock pin is driven by its gate alone, sized to drive the
# pin within the clock slew limit and placed beside it. A record macro's
# gate is fed from the net above the nearest leaf buffer, where the
# buffer of an ungated pin stood. A mask macro's two gates share a buffer
# of the leaf's kind on that net, so that each pin keeps the lag behind
# its registers that the mask pins had behind one shared buffer.
set db [ord::get_db]
set sram_gate_master [$db findMaster $sram_gate_cell]
if {[llength $sram_gates] && $sram_gate_master eq "NULL"} {
  error "no cell $sram_gate_cell for the SRAM clock gates"
}
set gates_by_macro {}
foreach gate $sram_gates {
  lassign $gate inst pins
  dict lappend gates_by_macro [[lindex $pins 0] getInst] $gate
}
dict for {macro gates} $gates_by_macro {
  set pins [concat {*}[lmap gate $gates {lindex $gate 1}]]
  lassign [beside_pins $pins 0] pin_x pin_y
  set leaf [nearest_leaf $pin_x $pin_y]
  set feed [[$leaf findITerm A] getNet]
  set fed_by [$leaf getName]
  if {[[$macro getMaster] getName] in $sram_gate_buffered_masters} {
    set name [string map {\\ "" [ _ ] _ . _} [$macro getName]]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    lassign [beside_pins $pins [[$leaf getMaster] getWidth]] pin_x pin_y x
    $buffer setLocation $x [expr {$pin_y + [[$leaf getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    set feed $net
    set fed_by [$buffer getName]
  }
  foreach gate $gates {
    lassign $gate inst gate_pins
    $inst swapMaster $sram_gate_master
    [$inst findITerm CLK] connect $feed
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    lassign [beside_pins $gate_pins [$sram_gate_master getWidth]] pin_x pin_y x
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    puts "clock: [join [lmap pin $gate_pins {concat [[$pin getInst] getName]/[[$pin getMTerm] getName]}]] on gate [$inst getName] ($sram_gate_cell), fed by $fed_by on [$feed getName]"
  }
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
repair_hold $hold_margin $::env(PNR_HOOKS)/partition_cts.tcl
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
