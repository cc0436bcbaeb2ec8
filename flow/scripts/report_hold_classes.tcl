source $::env(PARTITION_SETTINGS)
set corners {SS FF}
source $::env(FLOW_SCRIPTS)/read_kit.tcl
set_thread_count 2

# database, parasitics (views or placement), the router's timing aim (on as
# in repair, off as sign-off reads) and margin, from the environment
set db_file [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$::env(RESULTS)/final.odb"}]
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "views"}]
set aim [expr {[info exists ::env(HOLD_AIM)] ? $::env(HOLD_AIM) : "on"}]
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}
read_db $db_file
set ::clock_tree_built 1
set sdc_file $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
set_propagated_clock [all_clocks]
switch -- $parasitics {
  views {
    foreach corner $corners {
      read_spef -corner $corner $::env(VIEWS)/${design}_$corner.spef
    }
  }
  placement {
    source $KIT_PLATFORM_DIR/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  default {
    error "HOLD_PARASITICS is views or placement, not $parasitics"
  }
}
switch -- $aim {
  on { source $::env(PNR_HOOKS)/partition_route.tcl }
  off { source $::env(PNR_HOOKS)/partition_views.tcl }
  default { error "HOLD_AIM is on or off, not $aim" }
}
puts "hold classes of $db_file, parasitics $parasitics, timing aim $aim, margin $hold_margin ps"
foreach corner $corners {
  set worst_hold [find_timing_paths -path_delay min -corner $corner]
  set worst_setup [find_timing_paths -path_delay max -corner $corner]
  puts [format "worst slack at %s: setup %.1f ps, hold %.1f ps (%s)" $corner [get_property $worst_setup slack] \
    [get_property $worst_hold slack] [get_full_name [get_property $worst_hold endpoint]]]
}

# hold buffers of the repair
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "no hold buffers in $db_file"
}

# endpoint classes
proc endpoint_class {end_pin start_pin} {
  if {[get_property $end_pin is_port]} {
    return "output port"
  }
  set end_master [get_property [$end_pin instance] ref_name]
  set end_name [get_property $end_pin lib_pin_name]
  if {[string match fake* $end_master]} {
    switch -glob -- $end_name {
      *addr* { return "SRAM address" }
      wmask* { return "SRAM write mask" }
      wd* - wdata* { return "SRAM write data" }
      we_in - ce_in - wen_in - ren_in { return "SRAM enable" }
      default { return "SRAM $end_name" }
    }
  }
  if {[string match ICG* $end_master]} {
    return "clock gate enable"
  }
  if {[get_property $start_pin is_port]} {
    set start "input port"
  } elseif {[string match fake* [get_property [$start_pin instance] ref_name]]} {
    set start "SRAM"
  } else {
    set start "flop"
  }
  if {$end_name eq "SI"} {
    return "$start to flop, scan input"
  }
  return "$start to flop, $end_name"
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# worst hold path through each buffer
# Each buffer is counted in the class of the worst hold path through it, at
# either corner. The endpoint's figures are those of its worst path at the
# fast corner.
set class_of {}
set endpoints {}
set no_path {}
foreach inst $buffers {
  set name [$inst getName]
  set path_end [find_timing_paths -path_delay min -through [get_pins $name/Y]]
  if {$path_end eq ""} {
    lappend no_path $name
    continue
  }
  set class [endpoint_class [get_property $path_end endpoint] [get_property $path_end startpoint]]
  dict lappend class_of $class $name
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  if {[dict exists $endpoints $end_name]} {
    continue
  }

  set fast_end [find_timing_paths -path_delay min -corner FF -to $end_pin]
  set slow_end [find_timing_paths -path_delay min -corner SS -to $end_pin]
  set start_pin [get_property $fast_end startpoint]

  # Slack without the buffers is estimated as the slack less the delay of
  # the hold buffers on the path. It leaves out the load that the first
  # buffer takes off its driver, so it reads a little low.
  set chain_delay 0.0
  set chain_length 0
  set input_arrival ""
  set least_cell_delay ""
  set last_cell ""
  foreach point [get_property $fast_end points] {
    set pin [get_property $point pin]
    if {![string match hold* [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      set cell_delay [expr {[get_property $point arrival] - $input_arrival}]
      set chain_delay [expr {$chain_delay + $cell_delay}]
      incr chain_length
      if {$least_cell_delay eq "" || $cell_delay < $least_cell_delay} {
        set least_cell_delay $cell_delay
      }
      set last_cell [get_full_name [$pin instance]]
    }
  }
  # loads behind the last hold cell on the path: more than one means that
  # the chain is shared by several endpoints, whose needs differ
  set shared_loads 0
  if {$last_cell ne ""} {
    set last_net [[$block findInst $last_cell] findITerm Y]
    foreach iterm [[$last_net getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr shared_loads
      }
    }
  }
  set setup_end [find_timing_paths -path_delay max -corner SS -to $end_pin]
  set setup_slack [expr {$setup_end eq "" ? "" : [get_property $setup_end slack]}]

  # Clock arrivals are the early one at the launching register and the late
  # one at the capturing pin, as the hold check takes them. A port's data
  # counts from its reference register.
  if {[get_property $start_pin is_port]} {
    set launch [get_property [lindex [get_property $fast_end points] 0] arrival]
  } else {
    set launch [get_property [clock_pin [$start_pin instance]] arrival_min_rise]
  }
  set capture_pin [get_property $fast_end endpoint_clock_pin]
  set capture_early [get_property $capture_pin arrival_min_rise]
  set capture [expr {[$fast_end target_clk_arrival] * 1e12}]
  set library_hold [expr {[$fast_end margin] * 1e12}]
  set crpr [expr {[$fast_end check_crpr] * 1e12}]
  set required [expr {[$fast_end data_required_time] * 1e12}]
  set uncertainty [expr {$required - $capture - $crpr - $library_hold}]
  set slack [get_property $fast_end slack]
  dict set endpoints $end_name [dict create class $class library_hold $library_hold \
    capture $capture capture_early $capture_early launch $launch crpr $crpr \
    tree_skew [expr {$capture_early - $launch}] spread [expr {$capture - $capture_early}] \
    uncertainty $uncertainty required [expr {$required - $launch}] \
    slack $slack slow_slack [get_property $slow_end slack] chain_delay $chain_delay \
    chain_length $chain_length without [expr {$slack - $chain_delay}] \
    worst [expr {min($slack, [get_property $slow_end slack])}] least_cell_delay $least_cell_delay \
    shared_loads $shared_loads setup_slack $setup_slack]
}

# per-class figures
proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc minimum {values} {
  if {![llength $values]} {
    return 0.0
  }
  tcl::mathfunc::min {*}$values
}

proc class_values {endpoints class keys} {
  set values {}
  foreach key $keys {
    dict set values $key {}
  }
  dict for {end_name record} $endpoints {
    if {[dict get $record class] eq $class} {
      foreach key $keys {
        dict lappend values $key [dict get $record $key]
      }
    }
  }
  return $values
}

proc shortfall {without margin} {
  expr {max(0.0, $margin - $without)}
}

set classes [lsort [dict keys $class_of]]
puts ""
puts "hold buffers by endpoint class, times in ps, means over the endpoints of each class"
puts "slack without the buffers is the slack less the delay of the hold buffers on the path"
puts ""
set format "%-30s %7s %6s %6s %6s %7s %7s %7s %7s %7s %7s %7s"
puts [format $format class buffers ends "below" "below" chain "FF" "FF" without without "SS" "on lib"]
puts [format $format "" "" "" "0" margin delay slack "min" slack "min" "min" hold]
set total_buffers 0
set total_ends 0
foreach class $classes {
  set names [dict get $class_of $class]
  set values [class_values $endpoints $class {library_hold chain_delay slack without slow_slack}]
  # The share on the library hold is the part of each endpoint's shortfall
  # that a hold value of zero would remove.
  set below_zero 0
  set below_margin 0
  set needed 0.0
  set on_hold 0.0
  foreach without [dict get $values without] hold [dict get $values library_hold] {
    if {$without < 0} {
      incr below_zero
    }
    if {$without < $hold_margin} {
      incr below_margin
    }
    set needed [expr {$needed + [shortfall $without $hold_margin]}]
    set on_hold [expr {$on_hold + [shortfall $without $hold_margin] - [shortfall [expr {$without + $hold}] $hold_margin]}]
  }
  set ends [llength [dict get $values slack]]
  incr total_buffers [llength $names]
  incr total_ends $ends
  puts [format "%-30s %7d %6d %6d %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.0f%%" $class \
    [llength $names] $ends $below_zero $below_margin \
    [mean [dict get $values chain_delay]] [mean [dict get $values slack]] [minimum [dict get $values slack]] \
    [mean [dict get $values without]] [minimum [dict get $values without]] \
    [minimum [dict get $values slow_slack]] [expr {$needed > 0 ? 100.0 * $on_hold / $needed : 0.0}]]
}
puts [format "%-30s %7d %6d" total $total_buffers $total_ends]

puts ""
puts "hold requirement at the fast corner, in ps after the launching clock edge"
puts "required = library hold + uncertainty + tree skew + spread + crpr"
puts "tree skew: capture minus launch, both early; spread: late minus early at the capture pin"
puts ""
set format "%-30s %7s %7s %7s %7s %7s %7s %7s %7s %8s"
puts [format $format class "lib" uncert "launch" capture tree spread crpr required "data w/o"]
puts [format $format "" hold "" clock clock skew "" "" "" buffers]
foreach class $classes {
  set values [class_values $endpoints $class {library_hold uncertainty launch capture tree_skew spread crpr required without}]
  set data {}
  foreach required [dict get $values required] without [dict get $values without] {
    lappend data [expr {$required + $without}]
  }
  puts [format "%-30s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f" $class \
    [mean [dict get $values library_hold]] [mean [dict get $values uncertainty]] [mean [dict get $values launch]] \
    [mean [dict get $values capture]] [mean [dict get $values tree_skew]] [mean [dict get $values spread]] \
    [mean [dict get $values crpr]] [mean [dict get $values required]] [mean $data]]
}

# overshoot
# An endpoint that needed cells (slack without them under the margin) ends
# with its worst slack of both corners above the margin by the excess. An
# excess above the least delay of one cell on its path is more than the
# cells' granularity explains. A shared chain feeds several endpoints, and
# the one that needs least ends with the most excess.
puts ""
puts "overshoot at the endpoints that needed cells, ps: excess = worst slack of both corners less the margin"
puts "one cell: excess above the least delay of one cell on the path; shared: the last cell drives more than one pin"
puts ""
set format "%-30s %6s %8s %8s %9s %7s %9s %9s %9s"
puts [format $format class needed "excess" "excess" "one cell" shared "excess" "excess" "SS setup"]
puts [format $format "" "" mean max "" "" shared unshared min]
foreach class $classes {
  set excess {}
  set over_one 0
  set shared {}
  set unshared {}
  set setup {}
  dict for {end_name record} $endpoints {
    if {[dict get $record class] ne $class} {
      continue
    }
    if {[dict get $record setup_slack] ne ""} {
      lappend setup [dict get $record setup_slack]
    }
    if {[dict get $record without] >= $hold_margin || ![dict get $record chain_length]} {
      continue
    }
    set value [expr {[dict get $record worst] - $hold_margin}]
    lappend excess $value
    if {$value > [dict get $record least_cell_delay]} {
      incr over_one
    }
    if {[dict get $record shared_loads] > 1} {
      lappend shared $value
    } else {
      lappend unshared $value
    }
  }
  puts [format "%-30s %6d %8.1f %8.1f %9d %7d %9.1f %9.1f %9.1f" $class [llength $excess] [mean $excess] \
    [expr {[llength $excess] ? [tcl::mathfunc::max {*}$excess] : 0.0}] $over_one [llength $shared] \
    [mean $shared] [mean $unshared] [minimum $setup]]
}

# SRAM input pins
# Every data input of every SRAM, with the hold cells on its worst fast
# path and its worst transition (the slow corner's). HOLD_SRAM_TSV names a
# file for the list.
set sram_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin] || [get_property $pin is_clock]} {
      continue
    }
    set fast_end [find_timing_paths -path_delay min -corner FF -to $pin]
    if {$fast_end eq ""} {
      continue
    }
    set cells 0
    foreach point [get_property $fast_end points] {
      set point_pin [get_property $point pin]
      if {[string match hold* [get_full_name $point_pin]] && [get_property $point_pin direction] eq "output"} {
        incr cells
      }
    }
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    lappend sram_rows [list [get_full_name $pin] [[$inst getMaster] getName] \
      [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}] $cells $slew \
      [[$driver getMaster] getName] [get_property $fast_end slack]]
  }
}
if {[info exists ::env(HOLD_SRAM_TSV)]} {
  set stream [open $::env(HOLD_SRAM_TSV) w]
  puts $stream "pin\tmacro\tbus\thold_cells\tmax_transition_ps\tdriver\tfast_hold_slack_ps"
  foreach row $sram_rows {
    puts $stream [join $row \t]
  }
  close $stream
}
puts ""
puts "SRAM data inputs by macro and bus: hold cells on the worst fast path, worst transition (slow corner)"
puts ""
set format "%-22s %-10s %5s %6s %9s %9s %9s %-24s"
puts [format $format macro bus pins cells "cells/pin" "max tran" "FF slack" "drivers"]
set groups {}
foreach row $sram_rows {
  lassign $row name macro bus cells slew driver slack
  dict lappend groups "$macro $bus" $row
}
foreach key [lsort [dict keys $groups]] {
  set rows [dict get $groups $key]
  set cells [tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]]
  set slews [lmap row $rows {lindex $row 4}]
  set slacks [lmap row $rows {lindex $row 6}]
  set drivers {}
  foreach row $rows {
    dict incr drivers [regsub {_ASAP7_75t_[RL]$} [lindex $row 5] {}]
  }
  set driver_text [join [lmap {master count} $drivers {concat $master:$count}] " "]
  puts [format $format {*}$key [llength $rows] $cells [format %.2f [expr {double($cells) / [llength $rows]}]] \
    [format %.1f [tcl::mathfunc::max {*}$slews]] [format %.1f [minimum $slacks]] $driver_text]
}
# delay cells on shared or heavy nets
set delay_cells 0
set shared_cells 0
set heavy_cells 0
foreach inst $buffers {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  incr delay_cells
  set net [[$inst findITerm Y] getNet]
  set sram_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      incr sram_pins
    }
  }
  with_output_to_variable net_text { report_net -digits 3 [$net getName] }
  if {![regexp {Total capacitance:\s+([-0-9.eE+]+)} $net_text -> load]} {
    error "no total capacitance for [$net getName]"
  }
  if {$sram_pins > 1} {
    incr shared_cells
  } elseif {$load > 10.0} {
    incr heavy_cells
  }
}
puts "delay cells: $delay_cells, of which $shared_cells drive more than one SRAM pin and $heavy_cells more than 10 fF"
set all_slews [lmap row $sram_rows {lindex $row 4}]
puts [format "SRAM data inputs: %d pins, worst transition %.1f ps" [llength $sram_rows] [tcl::mathfunc::max {*}$all_slews]]

# scan links by clock leaf
# The common clock path of two flops on one leaf net runs down to that net,
# so the pessimism removed on their link is much larger than across leaves.
set links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set path_end [find_timing_paths -path_delay min -corner FF -to [get_pins [$inst getName]/SI]]
  if {$path_end eq "" || [get_property [get_property $path_end startpoint] is_port]} {
    continue
  }
  set launch [$block findInst [get_full_name [[get_property $path_end startpoint] instance]]]
  if {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    set key "one leaf net"
  } else {
    set key "different leaf nets"
  }
  set buffered 0
  foreach point [get_property $path_end points] {
    if {[string match hold* [get_full_name [get_property $point pin]]]} {
      set buffered 1
    }
  }
  dict lappend links $key [list $buffered [expr {[$path_end check_crpr] * 1e12}] [get_property $path_end slack]]
}
puts ""
puts "flop to flop scan links by the clock nets of their two flops, fast corner"
puts ""
set format "%-30s %7s %9s %7s %7s"
puts [format $format "clock nets" links buffered crpr slack]
foreach key {"one leaf net" "different leaf nets"} {
  if {![dict exists $links $key]} {
    puts [format "%-30s %7d" $key 0]
    continue
  }
  set buffered 0
  set crpr {}
  set slack {}
  foreach link [dict get $links $key] {
    incr buffered [lindex $link 0]
    lappend crpr [lindex $link 1]
    lappend slack [lindex $link 2]
  }
  puts [format "%-30s %7d %9d %7.1f %7.1f" $key [llength $slack] $buffered [mean $crpr] [mean $slack]]
}

# buffer cells and their delay
puts ""
puts "hold buffer cells"
set masters {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $buffers {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {master count} $masters {
  puts [format "%-24s %6d" $master $count]
}
set delays {}
dict for {end_name record} $endpoints {
  if {[dict get $record chain_length]} {
    lappend delays [expr {[dict get $record chain_delay] / [dict get $record chain_length]}]
  }
}
puts [format "area %.1f um2, mean delay per buffer on the worst fast paths %.1f ps" $area [mean $delays]]

if {[llength $no_path]} {
  error "[llength $no_path] hold buffers lie on no constrained hold path, [lindex $no_path 0] first"
}
