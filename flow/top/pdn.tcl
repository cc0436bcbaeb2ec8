add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top rows
# The M6 straps are spread so that one pair falls in each of the north and
# south strips, whose rows have no other way up to the mesh.
set m6_first [expr {$strip / 2.0 - 0.4}]
set m6_span [expr {($height - $strip / 2.0 - 0.4) - $m6_first}]
set m6_pitch [expr {$m6_span / round($m6_span / 4.32)}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_first -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0
# The mesh carries every partition's current to the bumps. With a strap of
# each rail every 10.8 um the top dropped 2.8% at the far partitions against
# its 2.0% share, so each rail has a strap every 5.4 um.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# The partitions bring their supplies out on M6. The top's M7 straps cross
# over them, and the vias are spaced for the V6 rule.
define_pdn_grid -name partition -macro -cells binner_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps
# Each rail has a bump every 50 um in both directions, VSS offset by half a
# pitch from VDD. A pad touches every M9 strap of its rail that crosses it,
# along the pad's whole 16 um, so each such strap is a source at the pad's
# centre line and a third of the pad above and below it.
set sources [open $results/power_sources.toml w]
puts $sources "\[power\]"
foreach {net_name shift} {VDD 0.0 VSS 0.5} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]] [to_um [$wire yMin]] [to_um [$wire yMax]]]
        }
    }
    set straps [lsort -real -index 0 $straps]
    set points {}
    for {set bump_x [expr {$bump_pitch * (0.5 + $shift)}]} {$bump_x < $width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y [expr {$bump_pitch * (0.5 + $shift)}]} {$bump_y < $height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap strap_x strap_low strap_high
                if {abs($strap_x - $bump_x) > $bump_pad / 2.0} continue
                foreach along {-1 0 1} {
                    set point_y [expr {$bump_y + $along * $bump_pad / 3.0}]

                    # a pad that overhangs the die's edge feeds only where it lies over the strap
                    if {$point_y < $strap_low || $point_y > $strap_high} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: $net_name has [llength $points] source points under bumps at a $bump_pitch um pitch"
}
close $sources
