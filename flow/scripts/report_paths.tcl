# worst setup paths by name, with their logic depth in cells
set stream [open $paths_report w]
puts $stream [format "%9s %6s  %s" slack depth path]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $stream [format "%9.1f %6d  %s -> %s" [get_property $path_end slack] [expr {$depth - 1}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $stream
