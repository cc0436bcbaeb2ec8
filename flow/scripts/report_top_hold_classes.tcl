source $::env(KIT_TCL)
source [file join [file dirname [info script]] .. top common.tcl]
source [file join [file dirname [info script]] .. top clocks.tcl]
set_thread_count 2

# one corner a session, the fast one unless TOP_CORNER names another
# The SPEF is read ahead of the constraints, so that the port budgets'
# reference registers are picked on the extracted clock trees.
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "fast"}]
read_db $::env(TOP_RESULTS)/final.odb
read_top_liberty $corner
read_spef $::env(TOP_RESULTS)/final.spef
read_tree_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# hold cells of the repair and of an ECO
set hold_patterns {hold* *_hold_cell*}
proc is_hold_cell {name} {
  foreach pattern $::hold_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell [$inst getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  error "no hold cells in $::env(TOP_RESULTS)/final.odb"
}

# endpoint classes
proc is_partition {pin} {
  expr {![get_property $pin is_port] && [get_property [$pin instance] ref_name] eq "binner_partition"}
}

proc pin_group {pin} {
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}
}

proc port_interface {name} {
  switch -glob -- $name {
    geom_* { return geom_ }
    s_axi_* { return s_axi_ }
    rast*_ready { return rastN_ready }
    rst_n - axi_rst_n { return reset }
    scan_* { return scan }
    default { return $name }
  }
}

# Ports come first, so that a port's class holds all its paths whatever
# clock captures them. A path between the clocks is classed as a crossing
# wherever it starts and ends, because its hold uncertainty carries the
# clock phase window.
proc endpoint_class {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  if {[get_property $start_pin is_port]} {
    set class "[port_interface [get_full_name $start_pin]] inputs"
    if {[is_partition $end_pin]} {
      append class " to partitions"
    }
    return $class
  }
  set launch_clock [get_name [get_property $path_end startpoint_clock]]
  set capture_clock [get_name [get_property $path_end endpoint_clock]]
  if {$launch_clock ne $capture_clock} {
    return "$launch_clock to $capture_clock"
  }
  if {[is_partition $start_pin] && [is_partition $end_pin]} {
    return "partition to partition"
  }
  if {[is_partition $end_pin]} {
    return "into partitions, [pin_group $end_pin]"
  }
  if {[is_partition $start_pin]} {
    if {[get_property $end_pin is_port]} {
      return "partitions to output ports, [pin_group $start_pin]"
    }
    return "out of partitions, [pin_group $start_pin]"
  }
  if {[get_property $end_pin is_port]} {
    return "output ports, $capture_clock"
  }
  if {[get_property $end_pin lib_pin_name] eq "SI"} {
    return "scan links, $capture_clock"
  }
  return "register to register, $capture_clock"
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

proc worst_hold_path {args} {
  lindex [find_timing_paths -path_delay min -sort_by_slack {*}$args] 0
}

# worst hold path through each cell
# Each cell is counted in the class of the worst hold path through it. The
# endpoint's figures are those of its own worst path.
set class_of {}
set endpoints {}
set no_path {}
foreach inst $cells {
  set name [$inst getName]
  set path_end [worst_hold_path -through [get_pins $name/Y]]
  if {$path_end eq ""} {
    lappend no_path $name
    continue
  }
  set class [endpoint_class $path_end]
  dict lappend class_of $class $name
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  if {[dict exists $endpoints $end_name]} {
    continue
  }

  set end_path [worst_hold_path -to $end_pin]
  set start_pin [get_property $end_path startpoint]

  # Slack without the cells is the slack less the delay of the hold cells
  # on the path, which leaves out the load that the first cell takes off its
  # driver.
  set chain_delay 0.0
  set chain_length 0
  set input_arrival ""
  foreach point [get_property $end_path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || ![is_hold_cell [get_full_name [$pin instance]]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      set chain_delay [expr {$chain_delay + [get_property $point arrival] - $input_arrival}]
      incr chain_length
    }
  }

  # A port's data counts from its reference register, and a partition's
  # from the arrival at its clock pin, to which the view adds its own tree.
  if {[get_property $start_pin is_port]} {
    set launch [get_property [lindex [get_property $end_path points] 0] arrival]
  } else {
    set launch [get_property [clock_pin [$start_pin instance]] arrival_min_rise]
  }
  set capture_pin [get_property $end_path endpoint_clock_pin]
  set capture_early [get_property $capture_pin arrival_min_rise]
  set capture [expr {[$end_path target_clk_arrival] * 1e12}]
  set library_hold [expr {[$end_path margin] * 1e12}]
  set crpr [expr {[$end_path check_crpr] * 1e12}]
  set required [expr {[$end_path data_required_time] * 1e12}]
  set uncertainty [expr {$required - $capture - $crpr - $library_hold}]
  set slack [get_property $end_path slack]
  dict set endpoints $end_name [dict create class $class library_hold $library_hold \
    capture $capture capture_early $capture_early launch $launch crpr $crpr \
    tree_skew [expr {$capture_early - $launch}] spread [expr {$capture - $capture_early}] \
    uncertainty $uncertainty required [expr {$required - $launch}] \
    slack $slack chain_delay $chain_delay chain_length $chain_length without [expr {$slack - $chain_delay}]]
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

# Endpoints are counted below zero and below each margin that a release of
# the top repaired hold to: 6 ps in release 1.1, 16 ps in release 1.2.
set margins {0 6 16}
set classes [lsort [dict keys $class_of]]
puts ""
puts "hold cells by endpoint class, $corner corner, times in ps, means over the endpoints of each class"
puts "slack without the cells is the slack less the delay of the hold cells on the path"
puts ""
set format "%-38s %7s %6s [join [lrepeat [llength $margins] %6s]] %7s %7s %7s %7s %7s"
puts [format $format class cells ends {*}[lrepeat [llength $margins] below] chain slack slack without without]
puts [format $format "" "" "" {*}$margins delay "" min slack min]
set total_cells 0
set total_ends 0
foreach class $classes {
  set names [dict get $class_of $class]
  set values [class_values $endpoints $class {chain_delay slack without}]
  set below {}
  foreach margin $margins {
    set count 0
    foreach without [dict get $values without] {
      if {$without < $margin} {
        incr count
      }
    }
    lappend below $count
  }
  set ends [llength [dict get $values slack]]
  incr total_cells [llength $names]
  incr total_ends $ends
  puts [format "%-38s %7d %6d [join [lrepeat [llength $margins] %6d]] %7.1f %7.1f %7.1f %7.1f %7.1f" $class \
    [llength $names] $ends {*}$below \
    [mean [dict get $values chain_delay]] [mean [dict get $values slack]] [minimum [dict get $values slack]] \
    [mean [dict get $values without]] [minimum [dict get $values without]]]
}
puts [format "%-38s %7d %6d" total $total_cells $total_ends]

# each cell's class, for a comparison with an earlier stage's cells
if {[info exists ::env(HOLD_CELLS)]} {
  set file [open $::env(HOLD_CELLS) w]
  dict for {class names} $class_of {
    foreach name $names {
      puts $file "$name\t$class"
    }
  }
  close $file
}

puts ""
puts "hold requirement at the $corner corner, in ps after the launching clock edge"
puts "required = library hold + uncertainty + tree skew + spread + crpr"
puts "tree skew: capture minus launch, both early; spread: late minus early at the capture pin"
puts "a partition pin's library hold and a partition's launch are those of its view, from its clock pin"
puts ""
set format "%-38s %7s %7s %7s %7s %7s %7s %7s %7s %8s"
puts [format $format class "lib" uncert "launch" capture tree spread crpr required "data w/o"]
puts [format $format "" hold "" clock clock skew "" "" "" cells]
foreach class $classes {
  set values [class_values $endpoints $class {library_hold uncertainty launch capture tree_skew spread crpr required without}]
  set data {}
  foreach required [dict get $values required] without [dict get $values without] {
    lappend data [expr {$required + $without}]
  }
  puts [format "%-38s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f" $class \
    [mean [dict get $values library_hold]] [mean [dict get $values uncertainty]] [mean [dict get $values launch]] \
    [mean [dict get $values capture]] [mean [dict get $values tree_skew]] [mean [dict get $values spread]] \
    [mean [dict get $values crpr]] [mean [dict get $values required]] [mean $data]]
}

# clock arrivals
# The port budgets count from one reference register for each clock, which
# the constraints pick nearest the mean arrival of the top's registers.
puts ""
puts "clock arrivals at the $corner corner, early, in ps"
puts ""
set partition_pins [get_pins u_partition_*/clk]
set partition_names [lmap pin $partition_pins { get_full_name $pin }]
foreach clock {clk axi_clk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_full_name $pin] ni $partition_names} {
      lappend arrivals [get_property $pin arrival_min_rise]
    }
  }
  puts [format "%-38s %7d %7.1f to %7.1f, mean %7.1f" "$clock, top registers" [llength $arrivals] \
    [minimum $arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
set arrivals [lmap pin $partition_pins { get_property $pin arrival_min_rise }]
puts [format "%-38s %7d %7.1f to %7.1f, mean %7.1f" "clk, partition clock pins" [llength $arrivals] \
  [minimum $arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
foreach {clock reference} [list clk $outside axi_clk $axi_outside] {
  set index [lsearch $reference -reference_pin]
  if {$index < 0} {
    continue
  }
  set pin [lindex $reference [expr {$index + 1}]]
  puts [format "%-38s %7s %7.1f (%s)" "$clock, port reference" "" [get_property $pin arrival_min_rise] [get_full_name $pin]]
}

# scan links by clock leaf
puts ""
puts "register to register scan links by the clock nets of their two registers, $corner corner"
puts ""
set links {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set path_end [worst_hold_path -to [get_pins [$inst getName]/SI]]
  if {$path_end eq "" || [get_property [get_property $path_end startpoint] is_port]
      || [is_partition [get_property $path_end startpoint]]} {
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
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [is_hold_cell [get_full_name [$pin instance]]]} {
      set buffered 1
    }
  }
  dict lappend links $key [list $buffered [expr {[$path_end check_crpr] * 1e12}] [get_property $path_end slack]]
}
set format "%-38s %7s %9s %7s %7s"
puts [format $format "clock nets" links buffered crpr slack]
foreach key {"one leaf net" "different leaf nets"} {
  if {![dict exists $links $key]} {
    puts [format "%-38s %7d" $key 0]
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
  puts [format "%-38s %7d %9d %7.1f %7.1f" $key [llength $slack] $buffered [mean $crpr] [mean $slack]]
}

# cells and their delay
puts ""
puts "hold cells"
set masters {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $cells {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach master [lsort [dict keys $masters]] {
  puts [format "%-24s %6d" $master [dict get $masters $master]]
}
set delays {}
dict for {end_name record} $endpoints {
  if {[dict get $record chain_length]} {
    lappend delays [expr {[dict get $record chain_delay] / [dict get $record chain_length]}]
  }
}
puts [format "area %.1f um2, mean delay per cell on the worst paths %.1f ps" $area [mean $delays]]
puts [format "worst hold slack %.1f ps" [worst_slack -min]]

if {[llength $no_path]} {
  error "[llength $no_path] hold cells lie on no constrained hold path, [lindex $no_path 0] first"
}
