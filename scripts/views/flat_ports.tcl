# Port paths of the unit's own layout, for comparison with the views

suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_RESULTS)/6_final.odb
read_spef $::env(CHECK_RESULTS)/6_final.spef
set ::clock_tree_built 1
set ::views_mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] .. .. flow views views.sdc]

source [file join [file dirname [info script]] groups.tcl]
set rows [report_port_paths flat]
set channel [open $::env(CHECK_FLAT) w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
