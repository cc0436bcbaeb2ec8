# Chain j of partition p runs from scan_in[4 + 4p + j] to scan_out[4 + 4p + j].
# The netlist ties the top's scan outputs low until the chains are joined, so
# each tie driver is taken off the port net and removed once it drives nothing.
proc join_pin_to_port {inst pin_name port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set iterm [$inst findITerm $pin_name]
    if {$port eq "NULL" || $iterm eq "NULL"} {
        error "scan: no $port_name or [$inst getName]/$pin_name"
    }
    # a port that shares its net, as tied ports can, gets a net of its own
    set net [$port getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
        $port disconnect
        set net NULL
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port_name}_port"]
        $port connect $net
    }
    if {[$port getIoType] eq "OUTPUT"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && $driver ne $iterm} {
                set tie [$driver getInst]
                $driver disconnect
                set loads 0
                foreach other [$tie getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
                }
                if {$loads == 0} { odb::dbInst_destroy $tie }
            }
        }
    }
    set old [$iterm getNet]
    if {$old ne $net} {
        if {$old ne "NULL"} {
            $iterm disconnect
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $iterm connect $net
    }
}

set joined 0
for {set p 0} {$p < 8} {incr p} {
    set inst [$block findInst u_partition_$p]
    for {set j 0} {$j < 4} {incr j} {
        set k [expr {4 + 4 * $p + $j}]
        join_pin_to_port $inst "scan_in\[$j\]" "scan_in\[$k\]"
        join_pin_to_port $inst "scan_out\[$j\]" "scan_out\[$k\]"
        incr joined
    }
}
puts "scan: $joined partition chains joined to their ports"

# The top's own chain ends get a net each as well, so that stitching never
# joins two chains on a shared tie net.
for {set k 0} {$k < 4} {incr k} {
    set port [$block findBTerm "scan_out\[$k\]"]
    set net [$port getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
        $port disconnect
        $port connect [odb::dbNet_create $block "scan_out_${k}_port"]
        if {[llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
        }
    }
}
