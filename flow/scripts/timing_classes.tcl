# Times a routed level with its extracted parasitics under a given SDC, and
# sorts the endpoints into classes by start and end group: a port by its
# name without the bit index, a register or macro by its clock and its
# first two levels of hierarchy, the raster links and partition copies
# taken together. Each class gets its endpoint count, the
# count of failing endpoints, WNS and TNS, for setup or hold.
#
# Environment:
#   KIT_TCL         the kit set-up (libraries by corner)
#   TC_CORNER       slow or fast
#   TC_TOP          the design to link
#   TC_NETLISTS     netlists, in reading order
#   TC_VIEW_LIBS    timing views of hardened blocks (optional)
#   TC_SPEF         parasitics of the linked design
#   TC_SPEF_PATHS   pairs of instance and parasitics file, for a flat run (optional)
#   TC_SDC          constraints
#   TC_CHECK        setup or hold
#   TC_LIMIT_PS     classes whose worst slack is at most this are listed
#   TC_OUT          the report
source $::env(KIT_TCL)
set corner $::env(TC_CORNER)
set check $::env(TC_CHECK)

proc fail {message} {
  puts "FAIL timing_classes: $message"
  exit 1
}

foreach file [concat $::env(TC_NETLISTS) [list $::env(TC_SPEF) $::env(TC_SDC)]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

switch -- $corner {
  slow { set corner_libs $SLOW_LIBS }
  fast { set corner_libs $FAST_LIBS }
  default { fail "unknown corner $corner" }
}
set view_libs [expr {[info exists ::env(TC_VIEW_LIBS)] ? $::env(TC_VIEW_LIBS) : {}}]
foreach lib [concat $corner_libs $MACRO_LIBS $view_libs] {
  read_liberty $lib
}
foreach netlist $::env(TC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TC_TOP)

read_spef $::env(TC_SPEF)
if {[info exists ::env(TC_SPEF_PATHS)]} {
  foreach {path spef} $::env(TC_SPEF_PATHS) {
    foreach copy [get_cells -filter "ref_name == $path" *] {
      read_spef -path [get_full_name $copy] $spef
    }
  }
}

set clock_tree_built 1
read_sdc $::env(TC_SDC)
set_propagated_clock [all_clocks]

# group of a path's end: a port without its bit index, or a cell's first
# two hierarchy levels (flattened names join levels with a dot)
proc group_of {pin clock} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[\d+\]$} $name {} name
    regsub {^rast\d+_} $name {rastN_} name
    return "port $name"
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  set parts [split $inst {/.}]
  set group [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] /]
  regsub -all {\[\d+\]} $group {} group
  regsub -all {u_partition_\d+} $group {u_partition_N} group
  return "$clock $group"
}

set delay [expr {$check eq "setup" ? "max" : "min"}]
set classes [dict create]
set ends 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$::env(TC_LIMIT_PS)}]] {
  incr ends
  set slack [expr {[get_property $path slack]}]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_full_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_full_name $end_clock]}]
  set key "[group_of [get_property $path startpoint] $start_clock] -> [group_of [get_property $path endpoint] $end_clock]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0 1e9 0.0 ""]
  }
  lassign [dict get $classes $key] count failing worst total example
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    set example "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  dict set classes $key [list $count $failing $worst $total $example]
}

set rows {}
dict for {key value} $classes {
  lappend rows [concat [list $key] $value]
}
set stream [open $::env(TC_OUT) w]
puts $stream "# $check at the $corner corner, [file tail $::env(TC_SDC)], endpoints with slack up to $::env(TC_LIMIT_PS) ps"
puts $stream "# worst [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]] ps, total negative [format %.1f [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]] ps, [sta::endpoint_violation_count $delay] failing endpoints"
puts $stream [join {class endpoints failing wns_ps tns_ps worst_path} \t]
foreach row [lsort -real -index 3 $rows] {
  lassign $row key count failing worst total example
  puts $stream [join [list $key $count $failing [format %.1f $worst] [format %.1f $total] $example] \t]
}
close $stream
puts "timing_classes $check $corner done: $ends endpoints in [llength $rows] classes"
