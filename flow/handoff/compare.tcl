lassign $argv label kind tolerance reference candidate

proc fail {message} {
    puts "FAIL $::label: $message"
    exit 1
}

proc read_figures {file_name} {
    if {![file readable $file_name]} { fail "$file_name is missing" }
    set file [open $file_name]
    set lines [split [string trim [read $file]] \n]
    close $file
    set figures [dict create]
    foreach line $lines {
        if {[regexp {^worst (setup|hold) (\S+)$} $line -> side value]} {
            dict set figures worst $side $value
        } elseif {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> port setup hold]} {
            dict set figures ports $port [list $setup $hold]
        } else {
            fail "$file_name: unparsed line '$line'"
        }
    }
    if {![dict exists $figures worst setup] || ![dict exists $figures worst hold]} { fail "$file_name has no worst slacks" }
    if {![dict exists $figures ports] || [dict size [dict get $figures ports]] == 0} { fail "$file_name has no ports" }
    return $figures
}

# A slack at or beyond 1e29 ps, or INF, belongs to a port that no path reaches.
proc timed {value} {
    if {![string is double -strict $value]} {
        if {$value in {INF -INF inf -inf}} { return 0 }
        fail "slack '$value' is no number"
    }
    return [expr {abs($value) < 1e29}]
}

set reference_figures [read_figures $reference]
set candidate_figures [read_figures $candidate]
set faults {}
set worst_gap {setup {0.0 none} hold {0.0 none}}

if {$kind eq "slack"} {
    foreach side {setup hold} {
        set a [dict get $reference_figures worst $side]
        set b [dict get $candidate_figures worst $side]
        if {![timed $a] || ![timed $b]} {
            lappend faults "worst $side slack is not timed ($a, $b)"
            continue
        }
        set gap [expr {$b - $a}]
        if {abs($gap) > $tolerance} { lappend faults [format "worst %s slack %.3f ps against %.3f ps" $side $b $a] }
        puts [format "info %s: worst %s slack %.3f ps, against %.3f ps with the reference" $label $side $b $a]
    }
} elseif {$kind ne "ports"} {
    fail "unknown kind $kind"
}

set reference_ports [dict get $reference_figures ports]
set candidate_ports [dict get $candidate_figures ports]
foreach port [dict keys $candidate_ports] {
    if {![dict exists $reference_ports $port]} { lappend faults "$port only in $candidate" }
}
set timed_ports 0
dict for {port values} $reference_ports {
    if {![dict exists $candidate_ports $port]} {
        lappend faults "$port missing from $candidate"
        continue
    }
    foreach side {setup hold} a $values b [dict get $candidate_ports $port] {
        if {[timed $a] != [timed $b]} {
            lappend faults "$port $side is timed in one view only ($a, $b)"
            continue
        }
        if {![timed $a]} continue
        incr timed_ports
        set gap [expr {$b - $a}]
        if {abs($gap) > abs([lindex [dict get $worst_gap $side] 0])} { dict set worst_gap $side [list $gap $port] }
        if {abs($gap) > $tolerance} { lappend faults [format "%s %s slack %.3f ps against %.3f ps" $port $side $b $a] }
    }
}
if {$timed_ports == 0} { lappend faults "no port is timed" }

foreach side {setup hold} {
    lassign [dict get $worst_gap $side] gap port
    puts [format "info %s: largest port %s difference %+.3f ps at %s" $label $side $gap $port]
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "FAIL $label: $fault" }
    if {[llength $faults] > 10} { puts "FAIL $label: and [expr {[llength $faults] - 10}] more" }
    exit 1
}
puts "PASS $label: [dict size $reference_ports] ports, $timed_ports timed checks within $tolerance ps"
