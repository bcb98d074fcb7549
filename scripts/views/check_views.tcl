# Read-back of the hand-off views on a scratch top, one corner and mode a session

set views $::env(VIEWS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures 0

# The hand-off constraints and the layout's own port timing in the same mode
set constraints $views/mirissa_oqu_$mode.sdc
set flat_timing $::env(CHECK_FLAT)

# How far a model may read better than the layout (ps)
set tolerance 1.0

proc verdict {pass text} {
    if {$pass} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc finish {} {
    puts "VIEWS CHECK [string toupper $::corner] $::mode [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failed)"
    exit [expr {$::failures ? 1 : 0}]
}

# Kit, views and scratch top
suppress_message STA 1212
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_lef $views/mirissa_oqu.lef
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set model $views/mirissa_oqu_$corner.lib
read_liberty $model
read_verilog [file join [file dirname [info script]] views_top.v]
link_design views_top

# Ports of the abstract against those of the timing model
set lef_ports {}
foreach mterm [[[ord::get_db] findMaster mirissa_oqu] getMTerms] {
    lappend lef_ports [$mterm getName]
}
set lib_ports {}
set ports [[get_lib_cells mirissa_oqu_$corner/mirissa_oqu] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
            lappend lib_ports [[$bits next] name]
        }
        $bits finish
    } else {
        lappend lib_ports [$port name]
    }
}
$ports finish
set lef_only [lmap name $lef_ports { if {$name in $lib_ports} continue; set name }]
set lib_only [lmap name $lib_ports { if {$name in $lef_ports} continue; set name }]
verdict [expr {[llength $lef_ports] > 0 && ![llength $lef_only] && ![llength $lib_only]}] \
    "ports: [llength $lef_ports] in the LEF, [llength $lib_ports] in the Liberty; LEF only: [join $lef_only];\
Liberty only: [join $lib_only]"
if {$failures} {
    finish
}

# The layout's own port timing in this mode
set layout {}
if {[catch {open $flat_timing r} channel]} {
    verdict 0 "no port timing of the layout in $flat_timing"
    finish
}
foreach line [split [read -nonewline $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        verdict 0 "unreadable line in $flat_timing: $line"
    } else {
        dict set layout [lrange $fields 0 1] [lrange $fields 2 3]
    }
}
close $channel

# The hand-off constraints, as the core would read them
# They stand alone, so this session runs with the sign-off installation off the search path.
# Their outside delays count from the unit's clock pins, which the scratch top drives straight
# from its clock ports.
foreach folder [concat $::auto_path [split $::env(PATH) :]] {
    if {[string match /opt/signoff* $folder]} {
        verdict 0 "the sign-off installation is on the search path ($folder)"
        finish
    }
}
set mirissa_oqu_corner $corner
utl::teeStringBegin
set unread [catch {source $constraints} message]
set said [utl::teeStringEnd]
if {$unread} {
    verdict 0 "[file tail $constraints] could not be read: $message"
    finish
}
set complaints [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $said]
verdict [expr {![llength $complaints]}] "[file tail $constraints] read with [llength $complaints] warnings [join $complaints {; }]"

# Port paths of every interface group
source [file join [file dirname [info script]] groups.tcl]
set rows [report_port_paths views]
foreach row $rows {
    lassign $row group direction setup hold
    set timed [expr {$setup ne "" && ($hold ne "" || $group eq "main reset")}]
    set met [expr {$timed && $setup >= 0 && ($hold eq "" || $hold >= 0)}]
    verdict $met "$group $direction: timed at [string toupper $corner] in $mode, slack against the budget not negative"
}

# The same checks on the layout
# A model that reads a check better than the layout, or misses one the layout has, hides a miss
# from the core. It reads worse where the core's own derates land on clock-to-output arcs that
# carry the unit's derates already.
puts [format "%-7s %-18s %-4s %-5s %10s %10s %10s" compare group dir check views_ps layout_ps pessimism]
foreach row $rows {
    lassign $row group direction
    if {![dict exists $layout [list $group $direction]]} {
        verdict 0 "$group $direction: not timed on the layout"
        continue
    }
    foreach check {setup hold} model [lrange $row 2 3] flat [dict get $layout [list $group $direction]] {
        set label "$group $direction $check at [string toupper $corner] in $mode"
        if {$flat eq "" && $model eq ""} continue
        if {$flat eq ""} {
            puts [format "%-7s %-18s %-4s %-5s %10.1f %10s %10s" compare $group [string range $direction 0 2] $check $model none -]
            continue
        }
        if {$model eq ""} {
            verdict 0 "$label: the layout has a check that the model misses"
            continue
        }
        set pessimism [expr {$flat - $model}]
        puts [format "%-7s %-18s %-4s %-5s %10.1f %10.1f %10.1f" compare $group [string range $direction 0 2] $check \
            $model $flat $pessimism]
        verdict [expr {$pessimism >= -$tolerance}] \
            [format "%s: model %.1f ps, layout %.1f ps, no more than %.1f ps better" $label $model $flat $tolerance]
    }
}

finish
