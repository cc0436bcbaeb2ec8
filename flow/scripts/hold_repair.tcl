# defaults: the hold repair of releases 1.0 to 1.3
foreach {name value} {hold_cells {} hold_plain 0 hold_cell_max_load 10.0 hold_split_buffer BUFx4_ASAP7_75t_R
    hold_split 1 hold_only_missed 0 hold_repair_args {} input_hold_margin {}} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
if {$::hold_only_missed} {
  source $::env(PNR_HOOKS)/hold_only_missed.tcl
}

# net load in fF
proc hold_net_load {net_name} {
  with_output_to_variable text { report_net -digits 3 $net_name }
  if {![regexp {Total capacitance:\s+([-0-9.eE+]+)} $text -> load]} {
    error "hold repair: no total capacitance for $net_name"
  }
  return $load
}

# delay cells on shared or heavy nets made plain buffers
proc hold_split_shared {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::hold_split_buffer]
  if {$buffer eq "NULL"} {
    error "hold repair: no cell $::hold_split_buffer"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hold_cells} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sram_pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        incr sram_pins
      }
    }
    if {$sram_pins > 1 || [hold_net_load [$net getName]] > $::hold_cell_max_load} {
      $inst swapMaster $buffer
      incr swapped
    }
  }
  return $swapped
}

# The input ports' margin is a minimum delay from every input port for the
# span of a repair. The partition's constraints hold no exception from an
# input port, so removing the flow's touches none of theirs.
proc hold_inputs_tighten {margin} {
  if {$::input_hold_margin eq "" || $::input_hold_margin <= $margin} {
    return
  }
  set_min_delay [expr {$::input_hold_margin - $margin}] -from [all_inputs -no_clocks]
  puts "hold repair: input ports to $::input_hold_margin ps, other paths to $margin ps"
}
proc hold_inputs_restore {margin} {
  if {$::input_hold_margin eq "" || $::input_hold_margin <= $margin} {
    return
  }
  unset_path_exceptions -hold -from [all_inputs -no_clocks]
}

# one hold repair of a stage
proc repair_hold {margin stage_hook} {
  hold_inputs_tighten $margin
  if {$::hold_plain} {
    source $::env(PNR_HOOKS)/partition_hold_plain.tcl
  }
  if {[llength $::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_args
  if {[llength $::hold_cells] && $::hold_split} {
    # A split buffer is faster than the delay cell it replaces, so the
    # repair runs again, up to twice. The third round's cells are split
    # without another repair, and the route stage mends what is left.
    for {set round 1} {$round <= 3} {incr round} {
      set swapped [hold_split_shared]
      puts "hold repair: round $round, $swapped delay cells on shared or heavy nets became $::hold_split_buffer"
      if {!$swapped || $round == 3} {
        break
      }
      repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_args
    }
  }
  if {[llength $::hold_cells]} {
    set_dont_use $::hold_cells
  }
  if {$::hold_plain} {
    source $stage_hook
  }
  hold_inputs_restore $margin
}
