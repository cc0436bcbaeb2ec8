# Chains follow a serpentine through bands of rows, so that neighbours in a
# chain are neighbours on the die, and each clock gets chains of its own.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round($scan_band_height * $dbu)}]

proc serpentine_key {inst} {
  global band core
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  if {$row % 2} {
    set x [expr {[$core xMax] - $x}]
  }
  return [list $row $x]
}

proc sort_serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[serpentine_key $inst] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port that clocks an instance, through buffers, inverters and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set name [[$input getMTerm] getName]
        if {$name eq "CLK" || $name eq "A"} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return [$inst getName]
    }
    set iterm $next
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
if {[dict size $domains] == 0} {
  error "scan: no scan flops"
}
if {[dict size $domains] > $scan_chains} {
  error "scan: [dict size $domains] clocks for $scan_chains chains"
}

# chains per clock, in proportion to its flops
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {root flops} $domains {
  set share [expr {max(1, int(double($scan_chains) * [llength $flops] / $total))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $scan_chains} {
  set largest ""
  dict for {root flops} $domains {
    if {$largest eq "" || [llength $flops] / [dict get $shares $root] > [llength [dict get $domains $largest]] / [dict get $shares $largest]} {
      set largest $root
    }
  }
  dict incr shares $largest
  incr given
}

# Tied scan outputs can share one net, and stitching on it would join the
# ends of several chains, so each scan_out port but the last on such a net
# gets a net of its own first. The tie stays with the last one and is
# removed below like any other.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan: no port scan_out\[$chain\]"
  }
  set shared [$port getNet]
  if {$shared ne "NULL" && [llength [$shared getBTerms]] > 1} {
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out_${chain}_port"]
  }
}

# stitch
set buffer_master [$db findMaster $scan_buffer]
set chain 0
dict for {root flops} $domains {
  set ordered [sort_serpentine $flops]
  set count [dict get $shares $root]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {([llength $ordered] - $first) / ($count - $part)}]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    set net [port_net $block "scan_in\[$chain\]"]
    set index 0
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
        $output connect $net
      }
      incr index
    }

    # The port was driven low until now. Its constant driver is removed and
    # a buffer beside the port takes the end of the chain.
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver [net_driver $out_net]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by logic ([$inst getName])"
      }
      set source NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set source [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$source eq "NULL" || [$source getITermCount] != 1 || [llength [$source getBTerms]] > 0} {
        break
      }
      set driver [net_driver $source]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    place_near $buffer [$pin xMin] [expr {max([$pin yMin], [$core yMin])}]

    puts "scan: chain $chain on $root, [llength $members] flops"
    incr chain
  }
}

# Scan enable fans out to every scan flop and clock gate, so it gets a tree
# of buffers, each over a run of neighbouring sinks.
set enable_net [port_net $block scan_en]

# Buffers that placement may have put on scan_en are taken out first, so
# that the tree is built over all sinks at once.
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[string match INV* $master]} {
      error "scan: scan_en passes an inverter, [$inst getName]"
    } elseif {$net ne $enable_net} {
      $iterm disconnect
      $iterm connect $enable_net
    }
  }
}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set pending [list $inst]
    while {[llength $pending]} {
      set buffer [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set net [[$buffer findITerm Y] getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend pending [$load getInst]
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      } else {
        odb::dbInst_destroy $buffer
      }
    }
  }
}

set level 0
while {1} {
  set sinks {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $scan_enable_fanout} {
    break
  }
  set by_inst [dict create]
  foreach iterm $sinks {
    dict set by_inst [$iterm getInst] $iterm
  }
  set ordered [sort_serpentine [dict keys $by_inst]]
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set members [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_en_buffer_${level}_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$group"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set iterm [dict get $by_inst $inst]
      $iterm disconnect
      $iterm connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    place_near $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    incr group
  }
  puts "scan: scan_en level $level, $group buffers"
  incr level
}
