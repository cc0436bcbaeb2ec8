source $::env(CHECK_SETTINGS)
source $::env(KIT_TCL)
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}

set failures 0
proc verdict {name pass text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc load_def {file} {
  global dbu
  if {[ord::get_db_block] ne "NULL"} {
    ord::get_db_block
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $file
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [ord::get_db_block]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [lindex [single_input $inst] 0]
    } else {
      return [$inst getName]
    }
  }
}

# utilization at the floorplan: cells, taps and macros over the core
set block [load_def $::env(FLOORPLAN_DEF)]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization >= $floorplan_utilization - $floorplan_utilization_tolerance - 1e-9
                           && $utilization <= $floorplan_utilization_limit + 1e-9}] \
  [format "%.2f%% at the floorplan, %.0f%% - %.0f at freeze, limit %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $floorplan_utilization}] [expr {100 * $floorplan_utilization_tolerance}] \
    [expr {100 * $floorplan_utilization_limit}]]

# core frozen with the RTL
lassign $frozen_core frozen_width frozen_height
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
verdict frozen_core [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
  [format "%.3f x %.3f um, frozen %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]

set block [load_def $::env(PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width / $height, $height / $width)}]
verdict aspect [expr {$aspect <= $floorplan_aspect + 1e-9}] \
  [format "%.3f x %.3f um, aspect %.3f, limit %.2f" $width $height $aspect $floorplan_aspect]

# rows
set off_grid 0
set rows 0
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  if {[$site getName] ne $site_name || ($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
    incr off_grid
  }
  incr rows
}
verdict rows [expr {$rows > 0 && $off_grid == 0}] "$rows rows, $off_grid off the $site_name grid"

# pins by edge
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {$kind eq "POWER" || $kind eq "GROUND"} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr signal_pins
  set wanted ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set box [[lindex $pins 0] getBBox]
  set found ""
  if {[$box yMin] <= [$die yMin]} {
    set found south
  } elseif {[$box yMax] >= [$die yMax]} {
    set found north
  } elseif {[$box xMin] <= [$die xMin]} {
    set found west
  } elseif {[$box xMax] >= [$die xMax]} {
    set found east
  }
  if {$wanted eq "" || $found ne $wanted} {
    lappend misplaced "$name on [expr {$found eq {} ? {no edge} : $found}], wanted [expr {$wanted eq {} ? {none} : $wanted}]"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 7]" : {on their edges}}]"

# macros: columns west to east, orientation, and pin edges facing logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set x [[$inst getBBox] xMin]
  if {[llength $columns] && [lindex $columns end 0] == $x} {
    lset columns end 1 [concat [lindex $columns end 1] $inst]
  } else {
    lappend columns [list $x [list $inst]]
  }
}
set wrong {}
if {[llength $columns] != [llength $macro_sequence]} {
  lappend wrong "[llength $columns] columns, wanted [llength $macro_sequence]"
} else {
  foreach column $columns expected $macro_sequence {
    lassign $expected master orientation
    foreach inst [lindex $column 1] {
      if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] is [[$inst getMaster] getName] [$inst getOrient], wanted $master $orientation"
      }
    }
  }
}
verdict macro_order [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros in [llength $columns] columns[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : {}}]"

set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set term_box [$iterm getBBox]
    if {$pin_box eq ""} {
      set pin_box [list [$term_box xMin] [$term_box yMin] [$term_box xMax] [$term_box yMax]]
    } else {
      lassign $pin_box x0 y0 x1 y1
      set pin_box [list [expr {min($x0, [$term_box xMin])}] [expr {min($y0, [$term_box yMin])}] \
        [expr {max($x1, [$term_box xMax])}] [expr {max($y1, [$term_box yMax])}]]
    }
  }
  lassign $pin_box x0 y0 x1 y1
  set depth [expr {round($macro_pin_clearance * $dbu)}]
  set edges [list \
    west [expr {$x0 - [$box xMin]}] [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] \
    east [expr {[$box xMax] - $x1}] [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] \
    south [expr {$y0 - [$box yMin]}] [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] \
    north [expr {[$box yMax] - $y1}] [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]]
  set nearest ""
  foreach {edge distance front} $edges {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
      set facing $front
    }
  }
  lassign $facing fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fy0 < [$core yMin] || $fx1 > [$core xMax] || $fy1 > [$core yMax]} {
    lappend blocked "[$inst getName] pins face the core edge ($nearest)"
    continue
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < $fy1 && [$obox yMax] > $fy0} {
      lappend blocked "[$inst getName] pins ($nearest) face [$other getName]"
    }
  }
}
verdict macro_pins [expr {[llength $blocked] == 0}] \
  "pin edges [expr {[llength $blocked] ? "blocked: [lrange $blocked 0 3]" : "face logic over $macro_pin_clearance um"}]"

# scan chains, traced from each output back to its input
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set problems {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || $start eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "chain $chain has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set roots {}
  while {1} {
    if {[lsearch -exact [$net getBTerms] $start] >= 0} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      lappend problems "chain $chain broken at [$net getName]"
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[dict exists $seen [$inst getName]]} {
        lappend problems "chain $chain meets [$inst getName] again"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set root [clock_root [$inst findITerm CLK]]
      if {[lsearch -exact $roots $root] < 0} {
        lappend roots $root
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [single_input $inst] 0] getNet]
    } else {
      lappend problems "chain $chain passes [$inst getName]"
      break
    }
    if {$net eq "NULL"} {
      lappend problems "chain $chain open"
      break
    }
  }
  if {[llength $roots] > 1} {
    lappend problems "chain $chain mixes clocks $roots"
  }
  lappend lengths $length
}
set stitched [dict size $seen]
if {$stitched != $scan_flops} {
  lappend problems "[expr {$scan_flops - $stitched}] of $scan_flops scan flops on no chain"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} {
  lappend problems "lengths differ by $spread"
}
verdict scan_chains [expr {[llength $problems] == 0 && [llength $lengths] == $scan_chains}] \
  "lengths {$lengths}[expr {[llength $problems] ? ": [lrange $problems 0 3]" : {}}]"

# scan enable tree
set enable [$block findBTerm scan_en]
set widest 0
set pending [list [$enable getNet]]
set reached 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
  set widest [expr {max($widest, $sinks)}]
}
verdict scan_enable [expr {$widest <= $scan_enable_fanout && $reached >= $scan_flops}] \
  "largest fanout $widest, limit $scan_enable_fanout, $reached scan enable pins reached"

# routing layers, against the limits of the sign-off configuration
set limits [read [open $::env(CHECK_LIMITS)]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
set tech [ord::get_db_tech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set limit_supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set above {}
foreach setting [list $signal_layers $clock_layers] {
  lassign [split $setting -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $limit_level || [[$tech findLayer $low] getRoutingLevel] < 1} {
    lappend above "setting $setting"
  }
}
foreach bterm [$block getBTerms] {
  set level [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply_level : $limit_level}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $level} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set level [expr {[$net getSigType] in {POWER GROUND} ? $limit_supply_level : $limit_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
        lappend above "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {[llength $above] == 0}] \
  "signal $signal_layers, clock $clock_layers, limit $limit_layer, supply $limit_supply_layer[expr {[llength $above] ? ": [lrange $above 0 3]" : {}}]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
