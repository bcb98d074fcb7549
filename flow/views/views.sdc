# Functional constraints for writing the timing views

# write_timing_model adds a clock port's driving cell to every arc it writes (about 25 ps), and
# set_drive 0 does not take a driving cell away again. The flow's driving cell is therefore
# given to the data inputs only, and the rest is func.sdc unchanged.
rename set_driving_cell set_driving_cell_flow
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in {clk hclk}} continue
        set port
    }]
    set_driving_cell_flow {*}[lrange $args 0 end-1] $ports
}

source [file join [file dirname [info script]] .. sdc func.sdc]

rename set_driving_cell {}
rename set_driving_cell_flow set_driving_cell
