# Post-route hold ECO on the routed database
#
# Run by flow/flow.mk inside the flow's environment (make run) in the ECO variant. Reads
# OQU_ECO_SOURCE/6_final.odb with its SPEF and writes RESULTS_DIR/6_1_fill.odb for the final
# report.
#
# Fixes are threshold-voltage swaps between the LVT and SLVT twins of a cell, whose layouts
# differ only in the implant layers, so no wire moves and the routing stays as signed off.
# A data-path cell goes from SLVT to LVT, or the capture register's clock leaf buffer from LVT
# to SLVT; tried after those, a clock buffer above the capture leaf from LVT to SLVT, or one of
# the launch register's clock buffers from SLVT to LVT. A swap stands only if it lowers the
# total hold shortfall below the margin and leaves setup met at both corners. Ahead of them, a
# variant may swap to SLVT the drivers of nets whose slew exceeds OQU_ECO_SLEW_LIMIT
# (flow/eco/slew_swap.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first pass reads the routed database with the flow's constraints. A second pass
# (OQU_ECO_INPUT, OQU_ECO_SDC) reads the first one's result with a sign-off mode's constraints,
# whose port budgets count from that mode's reference register, and may swap only data-path
# cells whose setup slack the first pass wrote to OQU_ECO_SETUP_FROM above
# OQU_ECO_SETUP_GUARD (ps).
proc eco_setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
read_db [eco_setting OQU_ECO_INPUT $::env(OQU_ECO_SOURCE)/6_final.odb]
source $::env(LAYER_PARASITICS_FILE)
source $::env(OQU_SCRIPTS)/upper_layer_rc.tcl

# The SDC's port budgets count from the mean register arrival when it is read. With
# OQU_ECO_SPEF_FIRST set, the extraction is read before the SDC, as sign-off's sessions do, so
# that arrival is the extracted one; read after it only, it read an input path into
# u_tile_port.ts_ld_ready 4.2 ps better than a sign-off-like session in the second compact layout.
if {[eco_setting OQU_ECO_SPEF_FIRST 0]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OQU_ECO_SOURCE)/6_final.spef
    }
}
set ::clock_tree_built 1
source [eco_setting OQU_ECO_SDC $::env(OQU_SDC)]
set_propagated_clock [all_clocks]

set margin $::env(OQU_ECO_HOLD_MARGIN)

# The routed design's own extraction, read once for each corner
# Extracting here would leave the extractor's wire segments in the database that is written
# below, and the GDS streamed from it then lost a few M2 shapes. Swaps move no wire, so the
# final report's SPEF stays valid.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OQU_ECO_SOURCE)/6_final.spef
}

proc worst {delay {corner ""}} {
    set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set paths [find_timing_paths -path_delay $delay {*}$scenes -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "Hold ECO: no $delay path to time"
    }
    get_property [lindex $paths 0] slack
}

# Endpoints below the margin at either corner, worst first, with their slack
proc short_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}

proc shortfall {margin} {
    set total 0.0
    foreach {end slack} [short_ends $margin] {
        set total [expr {$total + $margin - $slack}]
    }
    return $total
}

proc report_corners {label} {
    foreach corner $::env(CORNERS) {
        puts [format "Hold ECO %s: %s setup %.2f ps, hold %.2f ps" $label $corner \
            [worst max $corner] [worst min $corner]]
    }
}

# The other threshold flavour of a master, or empty
proc twin {master from to} {
    if {![string match "*_ASAP7_75t_$from" $master]} {
        return ""
    }
    set name [regsub "_$from\$" $master "_$to"]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# The clock buffers that drive a register, leaf first, up through clock gates to the clock port
proc clock_buffers {flop} {
    set buffers {}
    set pin [$flop findITerm CLK]
    for {set level 0} {$level < 16 && $pin ne "NULL" && [$pin getNet] ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            lappend buffers $driver
            set pin [$driver findITerm A]
        } elseif {[string match ICG* $master]} {
            set pin [$driver findITerm CLK]
        } else {
            break
        }
    }
    return $buffers
}

# Swaps that slow the data or advance the capture clock of one endpoint, as instance and master
proc candidates {end} {
    if {[info exists ::guarded]} {
        return [guarded_candidates $end]
    }
    set swaps {}
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set slower [twin [[$inst getMaster] getName] SL L]
        if {$slower ne "" && [list $inst $slower] ni $swaps} {
            lappend swaps [list $inst $slower]
        }
    }
    set capture [sta::sta_to_db_inst [[get_pins $end] instance]]
    set clock_pin [$capture findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
                set faster [twin [[$leaf getMaster] getName] L SL]
                if {$faster ne ""} {
                    lappend swaps [list $leaf $faster]
                }
            }
        }
    }
    # Then the buffers above the capture leaf, leaf to root, from LVT to SLVT, and last the
    # launch register's clock buffers, leaf to root, from SLVT to LVT, which delay the launch
    foreach {flop from to} [list $capture L SL] {
        foreach buffer [lrange [clock_buffers $flop] 1 end] {
            set twin_master [twin [[$buffer getMaster] getName] $from $to]
            if {$twin_master ne "" && [list $buffer $twin_master] ni $swaps} {
                lappend swaps [list $buffer $twin_master]
            }
        }
    }
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        foreach buffer [clock_buffers [sta::sta_to_db_inst [$start instance]]] {
            set slower [twin [[$buffer getMaster] getName] SL L]
            if {$slower ne "" && [list $buffer $slower] ni $swaps} {
                lappend swaps [list $buffer $slower]
            }
        }
    }
    return $swaps
}

# Second pass: data-path cells from SLVT to LVT whose first-pass setup slack clears the guard
proc guarded_candidates {end} {
    set swaps {}
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set slower [twin [[$inst getMaster] getName] SL L]
        set name [$inst getName]
        if {$slower ne "" && [dict exists $::guarded $name] && [dict get $::guarded $name] > $::guard
            && [list $inst $slower] ni $swaps} {
            lappend swaps [list $inst $slower]
        }
    }
    # then the capture register's clock leaf from LVT to SLVT, if the first pass left its
    # registers the setup guard and the hold margin plus 4 ps on the paths they launch (the
    # swap of a BUFx12 advances its leaf by about 3 ps)
    set capture [sta::sta_to_db_inst [[get_pins $end] instance]]
    set clock_pin [$capture findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set leaf [$iterm getInst]
            set key "leaf:[$leaf getName]"
            set faster [twin [[$leaf getMaster] getName] L SL]
            if {$faster ne "" && [dict exists $::guarded $key] && [dict get $::guarded $key] > $::guard
                && [dict get $::guarded_hold $key] > $::env(OQU_ECO_HOLD_MARGIN) + 4} {
                lappend swaps [list $leaf $faster]
            }
        }
    }
    return $swaps
}

proc swap {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
}

set setup_from [eco_setting OQU_ECO_SETUP_FROM ""]
if {$setup_from ne ""} {
    set ::guard [eco_setting OQU_ECO_SETUP_GUARD 20]
    set ::guarded [dict create]
    set ::guarded_hold [dict create]
    set in [open $setup_from]
    while {[gets $in line] >= 0} {
        lassign [split $line \t] name slack hold
        dict set ::guarded $name $slack
        if {$hold ne ""} {
            dict set ::guarded_hold $name $hold
        }
    }
    close $in
    puts "Hold ECO: second pass with [file tail [eco_setting OQU_ECO_SDC {}]], [dict size $::guarded] cells\
          from the first pass, setup guard $::guard ps"
}

# Slew: with OQU_ECO_SLEW_LIMIT set, drivers of nets over it go to SLVT first (first pass only)
if {$setup_from eq "" && [info exists ::env(OQU_ECO_SLEW_LIMIT)] && $::env(OQU_ECO_SLEW_LIMIT) ne ""} {
    source $::env(OQU_ROOT)/flow/eco/slew_swap.tcl
}

report_corners before
set ends [short_ends $margin]
puts "Hold ECO: [expr {[llength $ends] / 2}] endpoints below $margin ps of hold slack"
foreach {end slack} $ends {
    puts [format "  %8.2f ps  %s" $slack $end]
}

# Swaps
set applied {}
set tried {}
while {[llength [set ends [short_ends $margin]]]} {
    set before [shortfall $margin]
    set accepted ""
    foreach {end slack} $ends {
        foreach candidate [candidates $end] {
            lassign $candidate inst master
            set key [list [$inst getName] $master]
            if {$key in $tried} {
                continue
            }
            lappend tried $key
            set old [[$inst getMaster] getName]
            swap $inst $master
            set after [shortfall $margin]
            if {$after < $before - 0.01 && [worst max] >= 0} {
                set accepted [list [$inst getName] $old $master $before $after]
                break
            }
            swap $inst $old
        }
        if {$accepted ne ""} {
            break
        }
    }
    if {$accepted eq ""} {
        break
    }
    lassign $accepted name old master before after
    lappend applied $accepted
    puts [format "Hold ECO: %s %s -> %s, shortfall %.2f -> %.2f ps" $name $old $master $before $after]
}

# Result
report_corners after
set left [short_ends 0]
puts "Hold ECO: [llength $applied] cells swapped, [expr {[llength [short_ends $margin]] / 2}] endpoints\
      still below $margin ps, [expr {[llength $left] / 2}] with negative hold slack"
if {[llength $left]} {
    error "Hold ECO: hold is still negative at [lindex $left 0] ([lindex $left 1] ps)"
}
if {![llength $applied]} {
    puts "Hold ECO: nothing to fix, the routed database passes through unchanged"
}
# For a second pass: the setup slack of each SLVT cell that has an LVT twin
set setup_dump [eco_setting OQU_ECO_SETUP_DUMP ""]
if {$setup_dump ne ""} {
    set out [open $setup_dump w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[twin [[$inst getMaster] getName] SL L] eq ""} {
            continue
        }
        set worst ""
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            puts $out "[$inst getName]\t$worst"
        }
    }
    # and of each LVT clock leaf buffer: the worst setup slack into its registers and the worst
    # hold slack out of them, under the key leaf:NAME
    foreach inst [[ord::get_db_block] getInsts] {
        if {[twin [[$inst getMaster] getName] L SL] eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set setup ""
        set hold ""
        foreach iterm [$net getITerms] {
            set flop [$iterm getInst]
            if {![string match SDF* [[$flop getMaster] getName]]} {
                continue
            }
            foreach {pin_name property} {D slack_max SI slack_max QN slack_min} {
                set pin [get_pins -quiet "[$flop getName]/$pin_name"]
                if {$pin eq ""} {
                    continue
                }
                set slack [get_property $pin $property]
                if {$slack eq ""} {
                    continue
                }
                if {$property eq "slack_max"} {
                    if {$setup eq "" || $slack < $setup} { set setup $slack }
                } elseif {$hold eq "" || $slack < $hold} {
                    set hold $slack
                }
            }
        }
        if {$setup ne "" && $hold ne ""} {
            puts $out "leaf:[$inst getName]\t$setup\t$hold"
        }
    }
    close $out
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
