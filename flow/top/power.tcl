source $::env(KIT_TCL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set_thread_count $::env(THREADS)
set results $::env(TOP_RESULTS)
set reports [file join $results reports]
file mkdir $reports

# routed design at the typical corner, as the drop is judged
read_db $results/final.odb
read_top_liberty {typical}
set block [ord::get_db_block]
read_tree_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $KIT_PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $results/final.spef
set_power_activity -input -activity $ir_input_activity

# top logic power
with_output_to_variable power_report { report_power -digits 6 }
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> top_power
set top_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} { incr top_cells }
}
puts $power_report

# Each partition draws its macros' stated power and its logic at the top's
# power per cell. The figure is an estimate until the partition's own
# power run replaces it.
set cell_power [expr {$top_power / $top_cells}]
set partition_power [expr {$partition_macro_power_mw * 1e-3 + $partition_cell_estimate * $cell_power}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
}

# sources under the bumps, from the grid stage
set file [open $results/power_sources.toml]
set sources [read $file]
close $file
set supply $typical_supply
set lines {}
foreach net_name {VDD VSS} {
    regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $sources -> points
    set vsrc [file join $results ir_$net_name.vsrc]
    set file [open $vsrc w]
    set count 0
    foreach {layer x y} [regsub -all {[\[\]",]} $points " "] {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $bump_strap_width [expr {$net_name eq "VDD" ? $supply : 0.0}]]
        incr count
    }
    close $file
    utl::teeStringBegin
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file [file join $results ir_$net_name.csv]
    set text [utl::teeStringEnd]
    regexp -line {Worstcase IR drop:\s*([-0-9.eE]+)} $text -> drop
    lappend lines [format "%s: %d sources, worst drop %.2f mV, %.3f %% of %.2f V" $net_name $count \
        [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply]
}
lappend lines [format "top logic %.2f mW over %d cells, each partition %.2f mW (estimate)" \
    [expr {$top_power * 1e3}] $top_cells [expr {$partition_power * 1e3}]]
set file [open $reports/ir_preview.txt w]
puts $file [join $lines \n]
close $file
puts "ir preview:\n[join $lines \n]"
