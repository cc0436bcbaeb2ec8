# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS [BLACKBOX..]
# Run from the repository root, after the kit is built. SYNTH_KIT names the
# kit set-up (default build/kit/kit.tcl) and SYNTH_SDC the constraints
# (default constraints/LEVEL.func.sdc).

lassign $argv level out_dir threads
set boxes [lrange $argv 3 end]
set kit_tcl [expr {[info exists ::env(SYNTH_KIT)] ? $::env(SYNTH_KIT) : "build/kit/kit.tcl"}]
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/$level.func.sdc"}]
source $kit_tcl
file mkdir $out_dir

set_thread_count $threads

# libraries
# RVT comes first among the cells, so its library gives the units, and the
# macros' libraries (in ns and pF) come last.
read_liberty {*}$SLOW_LIBS
read_liberty {*}$MACRO_LIBS
read_lef $TECH_LEF
read_lef {*}$CELL_LEFS {*}$MACRO_LEFS

# cells
# Flops must have a scan twin for the swap in layout, so DFFHQx4 (no twin),
# the falling-edge and asynchronous flops stay out. Scan flops and clock
# gates come only from the layout flow or the RTL. The weakest cells (xp)
# stay out to ease routing, as in the platform's own list.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*}

# layout estimate
# An LVT cell is priced 30% above its RVT twin, which keeps RVT well above
# the 30% floor of the specification on paths with time to spare. A further
# 5% on paths between registers leaves room for what placement loses.
set_layout_estimate -figures {leak_price 0.3 derate 0.05}

# registers
# Every register of the RTL keeps its name and polarity, so that the
# equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/binner_pkg.sv]
set sources [linsert $sources 0 rtl/binner_pkg.sv]
set read_options [list -top $level]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
link_design
# The 900 MHz grade's partition constraints hold the design to the SRAM
# views' transition limit from release 1.4 on. That limit is the layout's
# to meet, so synthesis reads the constraints without it and keeps release
# 1.3's netlist.
set max_transition_limit 0
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival at sign-off.
# A zero network latency makes the estimate count them so too, where it
# would else give inputs the depth of the clock tree.
set_clock_latency 0 [all_clocks]

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt

# cell mix
set counts [dict create logic 0 flops 0 clock_gates 0 macros 0 boxes 0 rvt 0 lvt 0 other_vt 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
        switch -glob -- $name {
            DFF* - SDF* { dict incr counts flops }
            ICG* { dict incr counts clock_gates }
            default { dict incr counts logic }
        }
        switch -- $flavour {
            R { dict incr counts rvt }
            L { dict incr counts lvt }
            default { dict incr counts other_vt }
        }
    } elseif {$name in $boxes} {
        dict incr counts boxes
    } else {
        dict incr counts macros
    }
}
set cells [expr {[dict get $counts rvt] + [dict get $counts lvt] + [dict get $counts other_vt]}]
set report [open $out_dir/cells.txt w]
puts $report "level $level"
dict for {key value} $counts { puts $report "$key $value" }
puts $report "standard_cells $cells"
puts $report [format "rvt_pct %.1f" [expr {$cells ? 100.0 * [dict get $counts rvt] / $cells : 0}]]
puts $report [format "wns_ps %.1f" [worst_slack]]
puts $report [format "tns_ps %.1f" [total_negative_slack]]
close $report
