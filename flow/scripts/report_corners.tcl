# worst setup and hold slack and setup TNS at each loaded corner, in ps
proc corner_slack {corner delay} {
  set path [find_timing_paths -path_delay $delay -corner $corner]
  if {$path eq ""} {
    return 0.0
  }
  return [get_property $path slack]
}

proc corner_summary {corners} {
  set lines {}
  foreach corner $corners {
    set setup_tns 0.0
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max 0] {
      set setup_tns [expr {$setup_tns + [get_property $path slack]}]
    }
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [corner_slack $corner max] $setup_tns [corner_slack $corner min]]
  }
  return [join $lines \n]
}

# cells without taps, fill and macros, the hold buffers among them, and
# the share of RVT cells
proc cell_summary {} {
  set cells 0
  set hold 0
  set rvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
    if {[string match *_R $name]} {
      incr rvt
    }
  }
  return [format "%d cells without taps, fill and macros, %d of them hold buffers, RVT %.1f%%" \
    $cells $hold [expr {100.0 * $rvt / $cells}]]
}
