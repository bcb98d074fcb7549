# Port timing of mirissa_oqu under its hand-off SDC or under the flow's own, one mode and corner a session

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set reading $::env(CHECK_READING)
set table [open $::env(CHECK_TABLE) w]

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# Flow reading
if {$reading eq "flow"} {
    read_db $::env(CHECK_RESULTS)/6_final.odb
    read_spef $::env(CHECK_RESULTS)/6_final.spef
    set ::clock_tree_built 1
    set ::views_mode $mode
    source [file join [file dirname [info script]] .. .. flow views views.sdc]
}

# Hand-off reading
# The hand-off SDC must stand alone in a core. Here it is read with the sign-off helper out of
# reach, with source and the helper's procedures refused, and any message while it is read fails.
if {$reading eq "handoff"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(CHECK_RESULTS)/6_final.v
    link_design mirissa_oqu
    read_spef $::env(CHECK_RESULTS)/6_final.spef

    set sdc $::env(CHECK_SDC)
    if {![file readable $sdc]} {
        fail "$sdc is missing"
    }
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    foreach word {/opt/signoff source at_mean_arrival mean_clock_arrival clock_tree_built} {
        if {[string first $word $text] >= 0} {
            fail "[file tail $sdc] mentions $word"
        }
    }
    foreach folder [concat $::auto_path [split $::env(PATH) :]] {
        if {[string match /opt/signoff* $folder]} {
            fail "the sign-off installation is on the search path ($folder)"
        }
    }

    set refused {}
    rename source tcl_source
    proc source {args} {
        lappend ::refused "sources $args"
        error "[file tail $::sdc] sources $args"
    }
    foreach command {at_mean_arrival mean_clock_arrival} {
        proc $command {args} [format {
            lappend ::refused "needs %1$s of the sign-off helper"
            error "[file tail $::sdc] needs %1$s of the sign-off helper"
        } $command]
    }

    set mirissa_oqu_corner $corner
    utl::teeStringBegin
    set failed [catch {tcl_source $sdc} message]
    set said [utl::teeStringEnd]
    if {[llength $refused]} {
        fail "[file tail $sdc] [join $refused {, }]"
    }
    if {$failed} {
        fail "[file tail $sdc] at [string toupper $corner]: $message"
    }
    set complaints [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $said]
    if {[llength $complaints]} {
        fail "[file tail $sdc] read with [llength $complaints] messages: [join $complaints {; }]"
    }
    rename source {}
    rename tcl_source source
}

# Port paths of every interface group
source [file join [file dirname [info script]] groups.tcl]
foreach row [report_port_paths $reading] {
    puts $table [join [list $mode $corner {*}$row] \t]
}
close $table
