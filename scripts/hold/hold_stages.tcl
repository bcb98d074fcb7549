# Hold at one corner on one database of the flow: the worst endpoints, with their capture clock
# arrival and data arrival, so that the same endpoints can be followed from stage to stage.
#
# Environment: HOLD_DB, HOLD_LIBS, HOLD_RC (placement, global or a SPEF path), HOLD_OUT,
# HOLD_ENDPOINTS (optional: file of endpoint pins to report besides the worst)
# One corner per session: with two loaded, a generated latency mixes them.

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(HOLD_LAYER_RC)]} {
    source $::env(HOLD_LAYER_RC)
}
set ::clock_tree_built 1
source $::env(OQU_ROOT)/flow/sdc/flow.sdc
set_propagated_clock [all_clocks]

switch -- $::env(HOLD_RC) {
    placement { estimate_parasitics -placement }
    global {
        # The guides stored with the database give global-route parasitics.
        estimate_parasitics -global_routing
    }
    default { read_spef $::env(HOLD_RC) }
}

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tslack_ps\tdata_ps\tcapture_clock_ps\tstartpoint"
# Path ends stay valid only until the next timing query, so names and slacks are taken first.
proc ends_of {paths} {
    set rows {}
    foreach path $paths {
        lappend rows [list [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    return $rows
}
proc row {out entry} {
    lassign $entry end slack start
    set pin [get_pins $end]
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set clock_pin [get_pins -quiet [file dirname $end]/CLK]
    set capture ""
    if {[llength $clock_pin]} {
        set capture [format %.2f [get_property $clock_pin arrival_min_rise]]
    }
    puts $out [format "%s\t%.2f\t%.2f\t%s\t%s" $end $slack $arrival $capture $start]
}
set rows [ends_of [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]]
set seen [lmap entry $rows {lindex $entry 0}]
if {[info exists ::env(HOLD_ENDPOINTS)] && [file exists $::env(HOLD_ENDPOINTS)]} {
    set f [open $::env(HOLD_ENDPOINTS)]
    foreach end [split [string trim [read $f]] \n] {
        if {$end eq "" || $end in $seen} continue
        lappend rows {*}[ends_of [find_timing_paths -path_delay min -to [get_pins $end]]]
    }
    close $f
}
foreach entry $rows {
    row $out $entry
}
close $out
set rpt [open $::env(HOLD_OUT).rpt w]
close $rpt
foreach entry [lrange $rows 0 4] {
    report_checks -path_delay min -to [get_pins [lindex $entry 0]] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 2 >> $::env(HOLD_OUT).rpt
}
if {[info exists ::env(HOLD_ENDPOINTS)] && [file exists $::env(HOLD_ENDPOINTS)]} {
    set f [open $::env(HOLD_ENDPOINTS)]
    foreach end [split [string trim [read $f]] \n] {
        report_checks -path_delay min -to [get_pins $end] -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 2 >> $::env(HOLD_OUT).rpt
    }
    close $f
}
