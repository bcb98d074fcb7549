# Read-back of the hand-off views on a scratch top, one corner and mode a session

set views $::env(VIEWS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures 0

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

# Core tree stand-in
# The port budgets count from the unit's mean register arrival, so the core's registers are
# clocked that long after the unit's clock pin. The figure comes from the model's own header.
set channel [open $model r]
set header [read $channel 400]
close $channel
if {![regexp {mean register arrival: clk ([0-9.]+) ps, hclk ([0-9.]+) ps} $header -> arrival(clk) arrival(hclk)]} {
    verdict 0 "$model has no mean register arrival in its header"
    finish
}
set_cmd_units -time ps -capacitance fF
foreach clock {clk hclk} {
    set_assigned_delay -cell -from u_core_tree_$clock/A -to u_core_tree_$clock/Y $arrival($clock)
}

# The unit's constraints, as the core would read them
set ::clock_tree_built 1
utl::teeStringBegin
source $views/$mode.sdc
set said [utl::teeStringEnd]
set complaints [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $said]
verdict [expr {![llength $complaints]}] "$mode.sdc read with [llength $complaints] warnings [join $complaints {; }]"

# Port paths of every interface group
source [file join [file dirname [info script]] groups.tcl]
foreach row [report_port_paths views] {
    lassign $row group direction setup hold
    set timed [expr {$setup ne "" && ($hold ne "" || $group eq "main reset")}]
    set met [expr {$timed && $setup >= 0 && ($hold eq "" || $hold >= 0)}]
    verdict $met "$group $direction: timed at [string toupper $corner] in $mode, slack against the budget not negative"
}

finish
