# earliest arrival at the partition pins in flat timing, from each copy's
# mean clock arrival, the frame of the partition's port budgets
source $::env(KIT_TCL)
set corner $::env(ARR_CORNER)

proc fail {message} {
  puts "FAIL partition arrivals $::corner: $message"
  exit 1
}

foreach file [list $::env(ARR_TOP_NETLIST) $::env(ARR_PARTITION_NETLIST) $::env(ARR_TOP_SPEF) \
    $::env(ARR_PARTITION_SPEF) $::env(ARR_SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
switch -- $corner {
  slow { set corner_libs $SLOW_LIBS }
  fast { set corner_libs $FAST_LIBS }
  default { fail "unknown corner $corner" }
}
foreach lib [concat $corner_libs $MACRO_LIBS] {
  read_liberty $lib
}
read_verilog $::env(ARR_PARTITION_NETLIST)
read_verilog $::env(ARR_TOP_NETLIST)
link_design binner
set copies [lsort [lmap cell [get_cells -filter "ref_name == binner_partition" *] {get_full_name $cell}]]
if {[llength $copies] != 8} {
  fail "[llength $copies] partition copies, not 8"
}
read_spef $::env(ARR_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(ARR_PARTITION_SPEF)
}
set clock_tree_built 1
read_sdc $::env(ARR_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

# mean clock arrival at each copy's registers, midway between the early and
# the late arrival of the rising edge, as the port budgets take it
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set copy [lindex [split $name /] 0]
  if {$copy ni $copies} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  dict lappend registers $copy [expr {($early + $late) / 2.0}]
}
set reference {}
foreach copy $copies {
  if {![dict exists $registers $copy]} {
    fail "no clocked register in $copy"
  }
  set times [dict get $registers $copy]
  dict set reference $copy [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# The arrival at a pin is read at the first cell inside the copy that the
# pin's net reaches, since the timer keeps no arrival on a hierarchical pin.
set out [open $::env(ARR_OUT) w]
puts $out "copy\tpin\tclass\tearliest_ps\tmean_clock_ps\trelative_ps\tload"
set least {}
set tied 0
foreach copy $copies {
  foreach pattern {bcast_valid bcast_data[*] partition_id[*] rst_n} {
    foreach hier [get_pins $copy/$pattern] {
      set pin_name [get_full_name $hier]
      set port [lindex [split $pin_name /] end]
      set class [expr {[string match bcast* $port] ? "bcast" : [string match partition_id* $port] ? "partition_id" : "rst_n"}]
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets $pin_name]] {
        if {[string match $copy/* [get_full_name $pin]] && [get_property $pin direction] eq "input"
            && ![get_property $pin is_hierarchical]} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        fail "$pin_name reaches no cell inside $copy"
      }
      set earliest ""
      set first ""
      foreach load $loads {
        foreach key {arrival_min_rise arrival_min_fall} {
          set value [get_property $load $key]
          # an untimed pin reads as infinity
          if {[string is double -strict $value] && abs($value) < 1e20 && ($earliest eq "" || $value < $earliest)} {
            set earliest $value
            set first [get_full_name $load]
          }
        }
      }
      if {$earliest eq ""} {
        # a tied pin carries no timed data
        if {$class ne "partition_id"} {
          fail "$pin_name has no arrival"
        }
        incr tied
        puts $out "$copy\t$port\t$class\t-\t[format %.1f [dict get $reference $copy]]\t-\t[get_full_name [lindex $loads 0]]"
        continue
      }
      set relative [expr {$earliest - [dict get $reference $copy]}]
      puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s" $copy $port $class $earliest \
        [dict get $reference $copy] $relative $first]
      if {![dict exists $least $class] || $relative < [lindex [dict get $least $class] 0]} {
        dict set least $class [list $relative $copy/$port]
      }
    }
  }
}
close $out
foreach class {bcast partition_id rst_n} {
  if {[dict exists $least $class]} {
    lassign [dict get $least $class] relative where
    puts [format "partition arrivals %s %s: earliest %.1f ps after the mean clock arrival, at %s" \
      $corner $class $relative $where]
  } else {
    puts "partition arrivals $corner $class: no timed pin"
  }
}
puts "partition arrivals $corner: $tied tied partition_id pins"
puts "partition arrivals $corner done"
