# Timing of the ECO's final database in one mode at one corner, one session each
#
# Environment: ECO_DB, ECO_SPEF, ECO_SDC, ECO_CORNER, ECO_LIBS, ECO_OUT

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_OUT) w]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $check path found"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]

    # Path ends are good only until the next query, so the worst one is read first.
    set misses [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                             -endpoint_path_count 1]]
    puts $out [format "%s\t%s\t%s\t%.2f\t%d\t%s" [file rootname [file tail $::env(ECO_SDC)]] \
        $::env(ECO_CORNER) $check $slack $misses $end]
}
close $out
