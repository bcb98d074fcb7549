# Post-route hold ECO on the routed database
#
# Run by flow/flow.mk inside the flow's environment (make run) in the ECO variant. Reads
# OQU_ECO_SOURCE/6_final.odb and writes RESULTS_DIR/6_1_fill.odb for the final report.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OQU_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(OQU_SCRIPTS)/upper_layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(OQU_SDC)
set_propagated_clock [all_clocks]

set margin $::env(OQU_ECO_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/6_0_eco.spef

# Extraction as in the final report, read once for each corner
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc hold_endpoints {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return $ends
}

proc report_corners {label} {
    foreach corner $::env(CORNERS) {
        set line "Hold ECO $label: $corner"
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            append line " $check $slack ps"
        }
        puts $line
    }
}

extract_and_read $spef
report_corners before
set targets [hold_endpoints $margin]
puts "Hold ECO: [llength $targets] endpoints below $margin ps of hold slack"
foreach end [lrange $targets 0 49] {
    puts "  $end"
}

if {![llength $targets]} {
    puts "Hold ECO: nothing to fix, the routed database passes through unchanged"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

# Repair
# Every cell that exists now is locked, so legalization moves only the new buffers.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_timing -hold -hold_margin $margin -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } else {
        $inst setPlacementStatus LOCKED
    }
}
puts "Hold ECO: [llength $changed] cells added or resized"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Rerouting
# Nets on a changed cell lose their wires, so the router takes them up again from the guides.
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $rerouted} {
            lappend rerouted [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "Hold ECO: [llength $rerouted] nets rerouted"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "Hold ECO: the design has unrouted nets after the ECO route"
}

# Result
extract_and_read $spef
report_corners after
set left [hold_endpoints 0]
puts "Hold ECO: [llength $left] endpoints with negative hold slack after the ECO"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
