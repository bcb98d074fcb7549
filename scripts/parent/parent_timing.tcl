# Flat timing of mirissa_oqu, alone or inside the parent stand-in, one mode and corner a session
#
# Environment: PARENT_CONTEXT (alone or parent), PARENT_MODE, PARENT_CORNER, PARENT_LIBS,
# PARENT_RESULTS (netlist and SPEF), PARENT_SPEF (stitched, parent only), PARENT_OUT (endpoint
# table), PARENT_CLOCK_SLEW (ps), PARENT_LEAF_CELL (optional, another core leaf buffer)

set context $::env(PARENT_CONTEXT)
set mode $::env(PARENT_MODE)
set corner $::env(PARENT_CORNER)
set results $::env(PARENT_RESULTS)
set here [file dirname [info script]]

suppress_msg 1212
foreach lib $::env(PARENT_LIBS) {
    read_liberty $lib
}
read_verilog $results/6_final.v

# Netlist and parasitics
if {$context eq "alone"} {
    link_design mirissa_oqu
    read_spef $results/6_final.spef
} else {
    read_verilog $here/parent_top.v
    link_design parent_top
    read_spef $::env(PARENT_SPEF)
    if {[info exists ::env(PARENT_LEAF_CELL)]} {
        replace_cell u_core_leaf_clk $::env(PARENT_LEAF_CELL)
        replace_cell u_core_leaf_hclk $::env(PARENT_LEAF_CELL)
    }
}

# Constraints
# In the parent the clocks come from the core's leaf buffers, so the unit's driving cell is
# kept off clk and hclk and the core's trunk gets the slew a core tree would give it.
set ::clock_tree_built 1
if {$context eq "parent"} {
    rename set_driving_cell set_driving_cell_unit
    proc set_driving_cell {args} {
        set ports [lmap port [lindex $args end] {
            if {[get_full_name $port] in {clk hclk}} continue
            set port
        }]
        set_driving_cell_unit {*}[lrange $args 0 end-1] $ports
    }
}
source [file join $here .. .. flow sdc $mode.sdc]
if {$context eq "parent"} {
    rename set_driving_cell {}
    rename set_driving_cell_unit set_driving_cell
    set_input_transition $::env(PARENT_CLOCK_SLEW) [get_ports {clk hclk}]
}
set_propagated_clock [all_clocks]

# Worst paths, everywhere and between the unit's registers
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set summary {}
foreach {check delay} {setup max hold min} {
    foreach {scope filter} [list all {} internal [list -from $registers -to $data_pins]] {
        set paths [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no $check path found ($scope)"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        lappend summary [format "%s %s %s %s %s %.3f %s" $context $mode $corner $check $scope $slack $end]
    }
}

# Hold slack of every endpoint within 30 ps, for comparison between the two contexts
set table [open $::env(PARENT_OUT) w]
foreach path [find_timing_paths -path_delay min -slack_max 30 -group_path_count 200000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {$context eq "parent"} {
        regsub {^u_oqu/} $end {} end
    }
    puts $table [format "%s\t%.3f" $end [get_property $path slack]]
}
close $table

foreach line $summary {
    puts "PARENT $line"
}
