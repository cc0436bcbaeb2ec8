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
set placements [list \
  [lindex $records 0] $core_left $record_y [lindex $macro_sequence 0 1] \
  [lindex $masks 0] [expr {$column_x - $mask_width}] $mask_y [lindex $macro_sequence 1 1] \
  [lindex $masks 1] [expr {$column_x - $mask_width}] [expr {$mask_y + $mask_height}] [lindex $macro_sequence 1 1] \
  [lindex $masks 2] $column_x $mask_y [lindex $macro_sequence 2 1] \
  [lindex $masks 3] $column_x [expr {$mask_y + $mask_height}] [lindex $macro_sequence 2 1] \
  [lindex $records 1] [expr {$core_right - $record_width}] $record_y [lindex $macro_sequence 3 1]]

foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
