#!/usr/bin/env tclsh
# Usage: tclsh flow/kit/make_kit.tcl OUT_DIR
#
# The product dropped the SLVT implant, so the ASAP7 views are rebuilt here
# with RVT and LVT only. The SRAM-Vt flavour of the standard cells is left
# out too, because the specification names only RVT and LVT.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh make_kit.tcl OUT_DIR"
    exit 2
}
set out [file normalize [lindex $argv 0]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
if {![file isdirectory $platform]} {
    puts stderr "kit: no ASAP7 platform at $platform"
    exit 1
}

# kept and removed flavours
set flavours {R RVT L LVT}
set corners {SS TT FF}
set parts {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set macros {fakeram_256x128 fakeregfile_128x64}
set removed_pattern {_(SLVT|SL|SRAM)(_|\.)}

# The multi-bit flop views are single-corner placeholders that mix every
# flavour in one file, so they stay out as well.
set multibit_pattern {^asap7sc7p5t_(DFFHQN[HV]|DFHV)[0-9]}

proc copy_plain {source target} {
    file mkdir [file dirname $target]
    if {[string match *.gz $source]} {
        set in [open $source rb]
        zlib push gunzip $in
        set to [open $target wb]
        fcopy $in $to
        close $in
        close $to
    } else {
        file copy -force $source $target
    }
}

file delete -force $out
file mkdir $out

# cell liberty per corner
foreach corner $corners {
    set libs($corner) {}
    foreach {tag vt} $flavours {
        foreach {part ending} $parts {
            set source [file join $platform lib NLDM asap7sc7p5t_${part}_${vt}_${corner}_nldm_$ending]
            set target [file join $out lib [regsub {\.gz$} [file tail $source] {}]]
            copy_plain $source $target
            lappend libs($corner) $target
        }
    }
}

# macro views, typical only
set macro_libs {}
set macro_lefs {}
set macro_models {}
foreach macro $macros {
    copy_plain [file join $platform lib NLDM $macro.lib] [file join $out lib $macro.lib]
    lappend macro_libs [file join $out lib $macro.lib]
    copy_plain [file join $platform lef $macro.lef] [file join $out lef $macro.lef]
    lappend macro_lefs [file join $out lef $macro.lef]
}
# the shipped fakeregfile model has the wrong ports, so only the record macro's is offered
copy_plain [file join $platform verilog fakeram_256x128.v] [file join $out verilog fakeram_256x128.v]
lappend macro_models [file join $out verilog fakeram_256x128.v]

# lef and gds
set tech_lef [file join $out lef asap7_tech_1x_201209.lef]
copy_plain [file join $platform lef asap7_tech_1x_201209.lef] $tech_lef
set cell_lefs {}
set cell_gds {}
foreach {tag vt} $flavours {
    set lef [file join $out lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    copy_plain [file join $platform lef [file tail $lef]] $lef
    lappend cell_lefs $lef
    set gds [file join $out gds asap7sc7p5t_28_${tag}_220121a.gds]
    copy_plain [file join $platform gds [file tail $gds]] $gds
    lappend cell_gds $gds
}

# cell models for netlist simulation
# The platform ships RVT models only. The LVT ones are the same functions
# under the LVT names, so they are derived by renaming the modules.
set cell_models {}
foreach source [lsort [glob [file join $platform verilog stdcell asap7sc7p5t_*_RVT_TT_*.v]]] {
    set in [open $source r]
    set text [read $in]
    close $in
    foreach {tag vt} $flavours {
        set target [file join $out verilog [string map [list _RVT_ _${vt}_] [file tail $source]]]
        set to [open $target w]
        puts -nonewline $to [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$tag]
        close $to
        lappend cell_models $target
    }
}

# platform copy for the stock flow
# The flow's asap7 configuration finds its views through PLATFORM_DIR, so a
# copy without the removed flavours stands in for it.
set copy [file join $out platform]
file mkdir $copy
foreach item [glob -directory $platform -tails *] {
    if {$item in {lib lef gds}} continue
    file copy [file join $platform $item] [file join $copy $item]
}
foreach folder {lib/NLDM lef gds} {
    file mkdir [file join $copy $folder]
    foreach source [glob -directory [file join $platform $folder] *] {
        if {[regexp $removed_pattern [file tail $source]]} continue
        if {[regexp $multibit_pattern [file tail $source]]} continue
        file copy [file join $source] [file join $copy $folder [file tail $source]]
    }
}
foreach source [glob -directory [file join $copy yoSys] *_SL.v] { file delete $source }

# removed views
set removed_views 0
set removed_slvt 0
foreach folder {lib/NLDM lef gds verilog/stdcell yoSys} {
    foreach source [glob -nocomplain -directory [file join $platform $folder] *] {
        if {[regexp $removed_pattern [file tail $source] -> flavour]} {
            incr removed_views
            if {$flavour in {SLVT SL}} { incr removed_slvt }
        }
    }
}
set in [open [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef] r]
set slvt_cells [regexp -all -line {^MACRO \S+_ASAP7_75t_SL$} [read $in]]
close $in

# no removed cell may remain
set bad {}
foreach path [glob -directory $out -type f lib/* lef/* gds/* verilog/* platform/lib/NLDM/* platform/lef/* platform/gds/*] {
    if {[regexp $removed_pattern [file tail $path]]} {
        lappend bad $path
        continue
    }
    if {[string match *.gz $path]} continue
    set in [open $path rb]
    set text [read $in]
    close $in
    if {[regexp {_ASAP7_75t_(SL|SRAM)\M} $text]} { lappend bad $path }
}
if {[llength $bad]} {
    puts stderr "kit: removed flavour found in [join $bad {, }]"
    exit 1
}

# lists for make and tcl
set lists [list \
    KIT_DIR $out \
    KIT_PLATFORM_DIR $copy \
    TECH_LEF $tech_lef \
    CELL_LEFS $cell_lefs \
    MACRO_LEFS $macro_lefs \
    CELL_GDS $cell_gds \
    SLOW_LIBS $libs(SS) \
    TYPICAL_LIBS $libs(TT) \
    FAST_LIBS $libs(FF) \
    MACRO_LIBS $macro_libs \
    CELL_MODELS $cell_models \
    MACRO_MODELS $macro_models \
    KIT_VTS {RVT LVT}]
set make [open [file join $out kit.mk] w]
set tcl [open [file join $out kit.tcl] w]
foreach {name value} $lists {
    puts $make "$name := [join $value]"
    puts $tcl [list set $name $value]
}
close $make
close $tcl

set report [open [file join $out kit.txt] w]
puts $report "flavours kept: RVT LVT"
puts $report "corners: $corners"
puts $report "cell liberty files per corner: [llength $libs(SS)]"
puts $report "macros: $macros (typical view only)"
puts $report "SLVT cells removed: $slvt_cells"
puts $report "SLVT views removed: $removed_slvt"
puts $report "SLVT and SRAM-Vt views removed: $removed_views"
close $report
puts -nonewline [exec cat [file join $out kit.txt]]
puts ""
