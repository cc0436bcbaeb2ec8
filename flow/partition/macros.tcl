set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set site_step [$site getWidth]
set row_step [$site getHeight]

# instances by master, in name order
set records {}
set masks {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $record_master { lappend records [$inst getName] } \
    $mask_master { lappend masks [$inst getName] }
}
set records [lsort -dictionary $records]
set masks [lsort -dictionary $masks]
if {[llength $records] != 2 || [llength $masks] != 4} {
  error "expected 2 $record_master and 4 $mask_master, found [llength $records] and [llength $masks]"
}

set record_width [[$db findMaster $record_master] getWidth]
set record_height [[$db findMaster $record_master] getHeight]
set mask_width [[$db findMaster $mask_master] getWidth]
set mask_height [[$db findMaster $mask_master] getHeight]
set core_bottom [$core yMin]

# Records are flush with the core's west and east edges, centred in height.
# Each mask column holds two slices stacked on the centre line, and the
# columns stand back to back on the core's centre.
set record_y [expr {$core_bottom + (($core_middle_y - $record_height / 2 - $core_bottom) / $row_step) * $row_step}]
set mask_y [expr {$core_bottom + (($core_middle_y - $mask_height - $core_bottom) / $row_step) * $row_step}]
set column_x [expr {$core_left + (($core_middle_x - $core_left) / $site_step) * $site_step}]
# The mask macros leave a gap on M4 between their pins and their
# obstruction, into which the router drops vias from M5 over the macro. An
# M5 track in that gap can stand so close to the pins that such a via breaks
# their spacing, so each column is moved outward by whole sites until that
# track is at least three quarters of a pitch from the pins' inner edge.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set pin_reach 0
foreach mterm [[$db findMaster $mask_master] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_reach [expr {max($pin_reach, [[$mterm getBBox] xMax])}]
  }
}
set track_clearance [expr {3 * $track_step / 4}]

# west column in R0, pins on its west edge
set west_column_x [expr {$column_x - $mask_width}]
while {($track_step - ($west_column_x + $pin_reach - $track_origin) % $track_step) % $track_step < $track_clearance} {
  incr west_column_x -$site_step
}

# east column in MY, pins on its east edge
set east_column_x $column_x
while {($east_column_x + $mask_width - $pin_reach - $track_origin) % $track_step < $track_clearance} {
  incr east_column_x $site_step
}

set placements [list \
  [lindex $records 0] $core_left $record_y [lindex $macro_sequence 0 1] \
  [lindex $masks 0] $west_column_x $mask_y [lindex $macro_sequence 1 1] \
  [lindex $masks 1] $west_column_x [expr {$mask_y + $mask_height}] [lindex $macro_sequence 1 1] \
  [lindex $masks 2] $east_column_x $mask_y [lindex $macro_sequence 2 1] \
  [lindex $masks 3] $east_column_x [expr {$mask_y + $mask_height}] [lindex $macro_sequence 2 1] \
  [lindex $records 1] [expr {$core_right - $record_width}] $record_y [lindex $macro_sequence 3 1]]

foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
