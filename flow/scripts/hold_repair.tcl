# Hold repair of the partition
#
# Settings: hold_margin, hold_buffer_percent, and for the 900 MHz grade from
# release 1.4 on:
#   hold_cells         the kit's delay cells, barred by the don't-use list and
#                      freed for hold repair alone
#   hold_plain         1 to repair hold on the plain timing that sign-off
#                      reads, without the layout tool's sign-off aim, whose
#                      allowance for switching neighbours made the repair
#                      overshoot (hook partition_hold_plain.tcl; the stage's
#                      own hook is sourced again afterwards)
#   hold_cell_max_load a delay cell drives one SRAM pin or at most this load
#                      (fF); one that drives more becomes hold_split_buffer,
#                      so that a chain shared by several SRAM pins ends in a
#                      plain buffer where it splits
#   hold_split_buffer  that buffer
#   hold_split         0 leaves delay cells on shared nets (for a trial)
#   hold_only_missed   1 to repair hold only at the endpoints that miss the
#                      margin: by default the repair also keeps slack in hand
#                      at endpoints that meet it (hook hold_only_missed.tcl,
#                      which sets hold_repair_args, the repair's further
#                      options)
#   input_hold_margin  hold margin of the paths from input ports, where it
#                      exceeds hold_margin: the flow's reading of those paths
#                      ended some 9 ps above sign-off's in release 1.4's
#                      first build (the reference register that the port
#                      budgets count from is picked in each session)
# Where these are not set, the repair is that of releases 1.0 to 1.3.

foreach {name value} {hold_cells {} hold_plain 0 hold_cell_max_load 10.0 hold_split_buffer BUFx4_ASAP7_75t_R
    hold_split 1 hold_only_missed 0 hold_repair_args {} input_hold_margin {}} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
if {$::hold_only_missed} {
  source $::env(PNR_HOOKS)/hold_only_missed.tcl
}

# total capacitance of a net under the parasitics at hand, in fF, at the
# slow corner where one is defined
proc hold_net_load {net_name} {
  with_output_to_variable text { report_net -digits 3 $net_name }
  if {![regexp {Total capacitance:\s+([-0-9.eE+]+)} $text -> load]} {
    error "hold repair: no total capacitance for $net_name"
  }
  return $load
}

# Delay cells that drive more than one SRAM pin or more than the load limit
# become plain buffers. Returns their number.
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

# The input ports' own margin is added for the span of a repair as a
# minimum delay on every path from an input port, which raises those
# paths' hold requirement by the difference and keeps their clocks,
# uncertainty and library hold. The partition's constraints have no path
# exception from an input port, so the flow's exceptions are removed after
# the repair without touching the constraints.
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

# one hold repair of the stage, at the given margin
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
    # A split buffer gives less delay than the delay cell that it replaces,
    # so the repair runs again, up to twice, until no delay cell drives a
    # shared net; the last round's cells are split without another repair.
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
