proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set term [$bterm getName]
    if {[string first "$name\[" $term] == 0 && [regexp {\[([0-9]+)\]$} $term -> bit]} {
      lappend bits $bit
    }
  }
  set names {}
  foreach bit [lsort -integer $bits] {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The inner edge faces the top's centre channel. Broadcast bits run west to
# east in word order, with the control pins and clk in the middle.
set broadcast [bus_bits $block bcast_data]
set half [expr {[llength $broadcast] / 2}]
set south [concat [lrange $broadcast 0 [expr {$half - 1}]] \
  bcast_valid [bus_bits $block partition_id] rst_n clk scan_en \
  [bus_bits $block scan_in] [bus_bits $block scan_out] credit_return idle \
  [lrange $broadcast $half end]]

# raster link on the outer edge, valid and ready in the middle
set raster [bus_bits $block rast_data]
set half [expr {[llength $raster] / 2}]
set north [concat [lrange $raster 0 [expr {$half - 1}]] rast_valid rast_ready [lrange $raster $half end]]

set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set layer [[ord::get_db_tech] findLayer $pin_layer]
# Pins sit on the block's own track grid, whose offset differs from the
# LEF's, so that they meet the top's tracks.
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
set track_pitch [expr {double($step) / $dbu}]
set track_offset [expr {double($origin) / $dbu}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]

set placed 0
foreach {edge names} [list south $south north $north] {
  set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
  set step [expr {($die_width - 2 * $pin_edge_margin) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$pin_edge_margin + $index * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
    incr index
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed pins of [llength [$block getBTerms]]"
}
