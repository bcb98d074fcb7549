# Constraints for writing the timing views, func.sdc by default or shift.sdc with views_mode

# write_timing_model adds a clock port's driving cell to every arc it writes (about 25 ps), and
# set_drive 0 does not take a driving cell away again. The flow's driving cell is therefore
# given to the data inputs only, and the rest is the mode's SDC unchanged.
rename set_driving_cell set_driving_cell_flow
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in {clk hclk}} continue
        set port
    }]
    set_driving_cell_flow {*}[lrange $args 0 end-1] $ports
}

# With views_port_delays 0 the port budgets are left out. The model's derate measurement sets
# delays of its own on the ports, and OpenSTA cannot replace or unset a delay that was given
# with a reference pin.
set views_port_delays_kept [expr {![info exists ::views_port_delays] || $::views_port_delays}]
if {!$views_port_delays_kept} {
    rename set_input_delay set_input_delay_flow
    rename set_output_delay set_output_delay_flow
    proc set_input_delay {args} {}
    proc set_output_delay {args} {}
}

set views_mode [expr {[info exists ::views_mode] ? $::views_mode : "func"}]
source [file join [file dirname [info script]] .. sdc $views_mode.sdc]

if {!$views_port_delays_kept} {
    rename set_input_delay {}
    rename set_output_delay {}
    rename set_input_delay_flow set_input_delay
    rename set_output_delay_flow set_output_delay
}
rename set_driving_cell {}
rename set_driving_cell_flow set_driving_cell
