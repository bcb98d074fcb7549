# Worst port slack of every interface group, hand-off SDC against the flow's, for one mode and corner
# Usage: tclsh handoff_compare.tcl flow.tsv handoff.tsv

set tolerance 0.1

proc rows {path} {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
    set channel [open $path r]
    set found {}
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            puts "FAIL  $path has an unreadable line: $line"
            exit 1
        }
        dict set found [lrange $fields 0 3] [lrange $fields 4 5]
    }
    close $channel
    if {![dict size $found]} {
        puts "FAIL  $path holds no group"
        exit 1
    }
    return $found
}

set flow [rows [lindex $argv 0]]
set handoff [rows [lindex $argv 1]]
set failures 0

puts [format "%-5s %-2s %-18s %-4s %9s %9s %6s %9s %9s %6s" mode cnr group dir setup_flow setup_hoff diff \
    hold_flow hold_hoff diff]
foreach key [lsort -unique [concat [dict keys $flow] [dict keys $handoff]]] {
    lassign $key mode corner group direction
    set ok [expr {[dict exists $flow $key] && [dict exists $handoff $key]}]
    set cells {}
    foreach check {0 1} {
        set ours [expr {[dict exists $flow $key] ? [lindex [dict get $flow $key] $check] : "missing"}]
        set theirs [expr {[dict exists $handoff $key] ? [lindex [dict get $handoff $key] $check] : "missing"}]
        if {[string is double -strict $ours] && [string is double -strict $theirs]} {
            set difference [expr {$theirs - $ours}]
            if {abs($difference) > $tolerance} {
                set ok 0
            }
            lappend cells [format %.2f $ours] [format %.2f $theirs] [format %.2f $difference]
        } else {
            # A group without a path (the reset has no hold check) must be without one in both.
            if {$ours ne $theirs} {
                set ok 0
            }
            lappend cells [expr {$ours eq "" ? "none" : $ours}] [expr {$theirs eq "" ? "none" : $theirs}] -
        }
    }
    puts [format "%-5s %-2s %-18s %-4s %9s %9s %6s %9s %9s %6s %s" $mode $corner $group \
        [string range $direction 0 2] {*}$cells [expr {$ok ? "" : "FAIL"}]]
    if {!$ok} {
        incr failures
    }
}
puts "HANDOFF CHECK [lindex $key 0] [string toupper [lindex $key 1]] [expr {$failures ? "FAIL" : "PASS"}]\
($failures of [llength [dict keys $flow]] groups differ by more than $tolerance ps)"
exit [expr {$failures ? 1 : 0}]
