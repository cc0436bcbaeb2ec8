# Chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaves and get little reconvergence credit at
# hold. Each chain is regrouped here by the clock net at its flops' CLK pins.
# The groups follow their mean position in the old chain, and the flops keep
# their old order inside a group.
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port that clocks a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[[$input getMTerm] getName] in {CLK A}} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return [[$driver getInst] getName]
    }
    set iterm $next
  }
}

# Scan inputs and the scan_out port reached from a net through buffers.
# Returns a list of {kind object} pairs, kind being flop or port.
proc scan_loads {net out_port} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc walk_chain {block chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    error "scan: chain $chain has no ports"
  }
  set net [$in_port getNet]
  set flops {}
  while {1} {
    set found [scan_loads $net $out_port]
    if {[llength $found] != 1} {
      error "scan: chain $chain, after [llength $flops] flops, [$net getName] leads to [llength $found] scan loads"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      return $flops
    }
    if {[lsearch -exact $flops $object] >= 0} {
      error "scan: chain $chain loops at [$object getName]"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: [$object getName] has no QN net"
    }
  }
}

proc leaf_crossings {flops} {
  set count 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
    if {[[[lindex $flops $index] findITerm CLK] getNet] ne $previous} {
      incr count
    }
  }
  return $count
}

# The input of the last buffer before the scan_out port, walked back over
# buffers that serve the port alone.
proc chain_end {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set end NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set end $input
    set net [$input getNet]
    if {[$net getITermCount] != 2 || [llength [$net getBTerms]]} {
      break
    }
  }
  if {$end eq "NULL"} {
    error "scan: scan_out\[$chain\] is not driven through a buffer"
  }
  return $end
}

# reorder
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set flops [walk_chain $block $chain]
  if {![llength $flops]} {
    error "scan: chain $chain has no flops"
  }

  # every chain stays in one clock domain
  set domain [clock_port [lindex $flops 0]]
  foreach inst $flops {
    if {[clock_port $inst] ne $domain} {
      error "scan: chain $chain mixes clocks $domain and [clock_port $inst] at [$inst getName]"
    }
  }

  # groups by leaf net, ordered by their mean position
  set groups [dict create]
  set index 0
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [lindex $members 0 0] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
    foreach member [lindex $group 2] {
      lappend ordered [lindex $member 1]
    }
  }

  # The buffers that carried the old links are kept aside, and those left
  # without a load are removed once the chain is reconnected.
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set end [chain_end $block $chain]
  set link_buffers {}
  foreach inst $flops {
    set driver [driver_of [[$inst findITerm SI] getNet]]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend link_buffers [[$driver getInst] getName]
    }
  }
  set driver [driver_of [$end getNet]]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend link_buffers [[$driver getInst] getName]
  }

  # reconnect the links that change
  set old_previous [dict create]
  set previous ""
  foreach inst $flops {
    dict set old_previous $inst $previous
    set previous $inst
  }
  set net $head
  set previous ""
  foreach inst $ordered {
    if {[dict get $old_previous $inst] ne $previous} {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
    }
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  if {[lindex $ordered end] ne [lindex $flops end]} {
    $end disconnect
    $end connect $net
  }

  set removed 0
  while {[llength $link_buffers]} {
    set buffer [$block findInst [lindex $link_buffers 0]]
    set link_buffers [lrange $link_buffers 1 end]
    if {$buffer eq "NULL"} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([$output getITermCount] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      set driver [driver_of $input]
      if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        lappend link_buffers [[$driver getInst] getName]
      }
    }
  }

  # the new chain must hold the same flops between the same ports
  set walked [walk_chain $block $chain]
  if {[lsort $walked] ne [lsort $flops] || $walked ne $ordered} {
    error "scan: chain $chain does not walk as reordered"
  }
  puts "scan: chain $chain on $domain, [llength $flops] flops on [dict size $groups] leaf nets,\
    [leaf_crossings $flops] links across leaf nets before and [leaf_crossings $walked] after,\
    $removed link buffers removed"
  incr chain
}
if {$chain == 0} {
  error "scan: no scan_in ports"
}
