# Scan chains stitched by location, after the placement without pins

set block [ord::get_db_block]
set clk_chains 15
set hclk_chain 15

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "Port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The port a clock pin hangs from, through clock gates, buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Down the west half of a group of units and back up the east half
proc serpentine {units} {
    set units [lsort -integer -index 1 $units]
    set half [expr {[llength $units] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $units 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $units $half end]]
    concat $down $up
}

# The flop that a first stage feeds, through the inverters that the QN-only flops bring
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[regexp {^(INV|BUF)} $master] && [$load isInputSignal]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# Whether a clock pin hangs behind a clock gate
proc gated {iterm} {
    set net [$iterm getNet]
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A chain ends on a flop that reset defines, so that scan_out is known once reset is released.
# Yosys names such flops $_SDFF_ or $_SDFFE_ (reset over enable). A flop behind a clock gate
# misses its reset while the gate is closed, so only free-running ones qualify.
proc resets_defined {unit} {
    set flop [lindex $unit 0 end]
    expr {[llength [lindex $unit 0]] == 1 && [regexp {\$_SDFFE?_} [$flop getName]]
          && ![gated [$flop findITerm CLK]]}
}

# Index of the qualifying unit nearest to a point, or -1
proc nearest_defined {units x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units {
        if {[resets_defined $unit]} {
            set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

# Units: a flop, or a synchronizer's two stages, kept adjacent so that the first stage
# drives nothing but its own second stage
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set seconds {}
dict for {name inst} $flops {
    if {[string match *first_stage* $name]} {
        set second [second_stage $inst]
        if {$second eq ""} {
            error "Synchronizer stage $name feeds no second stage"
        }
        dict set seconds $name $second
    }
}
set taken [lmap second [dict values $seconds] {$second getName}]
set units {clk {} hclk {}}
dict for {name inst} $flops {
    if {$name in $taken} {
        continue
    }
    set members [list $inst]
    if {[dict exists $seconds $name]} {
        lappend members [dict get $seconds $name]
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk hclk}} {
        error "Cannot trace the clock of $name to clk or hclk"
    }
    lassign [centre [lindex $members end]] x y
    dict lappend units $clock [list $members $x $y]
}

# Chains 0 to 14 take the clk flops in strips of equal count from west to east, chain 15 the
# hclk flops. Each runs down the west half of its strip and back up the east half, so that both
# ends are near the scan pins on the north edge.
set clk_units [lsort -integer -index 1 [dict get $units clk]]
set total 0
foreach unit $clk_units {
    incr total [llength [lindex $unit 0]]
}
set strips {}
set strip {}
set filled 0
set chain 0
foreach unit $clk_units {
    lappend strip $unit
    incr filled [llength [lindex $unit 0]]
    if {$chain < $clk_chains - 1 && $filled >= ($chain + 1) * $total / double($clk_chains)} {
        dict set strips $chain [serpentine $strip]
        set strip {}
        incr chain
    }
}
dict set strips $chain [serpentine $strip]
dict set strips $hclk_chain [serpentine [dict get $units hclk]]

# Chain ends
# The qualifying unit nearest to the chain's north end moves to the end. A strip without one
# takes the nearest from a strip of the same clock that has one to spare, after the others.
set borrowers {}
dict for {chain ordered} $strips {
    lassign [lrange [lindex $ordered end] 1 2] x y
    set found [nearest_defined $ordered $x $y]
    if {$found < 0} {
        lappend borrowers $chain
        continue
    }
    set unit [lindex $ordered $found]
    dict set strips $chain [concat [lreplace $ordered $found $found] [list $unit]]
}
foreach chain $borrowers {
    lassign [lrange [lindex [dict get $strips $chain] end] 1 2] x y
    set best ""
    dict for {lender ordered} $strips {
        if {$lender in $borrowers || ($lender == $hclk_chain) != ($chain == $hclk_chain)} {
            continue
        }
        set found [nearest_defined [lrange $ordered 0 end-1] $x $y]
        if {$found < 0} {
            continue
        }
        set unit [lindex $ordered $found]
        set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $lender $found $distance]
        }
    }
    if {$best eq ""} {
        error "No free-running flop with a synchronous reset to end scan chain $chain on"
    }
    lassign $best lender found
    set ordered [dict get $strips $lender]
    set unit [lindex $ordered $found]
    dict set strips $lender [lreplace $ordered $found $found]
    dict set strips $chain [concat [dict get $strips $chain] [list $unit]]
    puts "Scan chain $chain ends on [[lindex $unit 0 0] getName] from strip $lender"
}
set chains {}
dict for {chain ordered} $strips {
    lappend chains $chain [expr {$chain == $hclk_chain ? "hclk" : "clk"}] $ordered
}

# Stitch and record
# SDFH has only QN, so every stage inverts; the shift simulation reads this list.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# Scan chains of [$block getName], written by flow/scripts/scan_stitch.tcl"
puts $listing "# chain N CLOCK LENGTH, then its flops from scan_in to scan_out; every SDFH stage inverts (QN)"
foreach {chain clock ordered} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set names {}
    foreach unit $ordered {
        foreach inst [lindex $unit 0] {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            lappend names [$inst getName]
        }
    }

    # scan_out is tied low in the RTL: drop the tie and drive the port from the last stage
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }
    }
    $port connect $previous

    puts $listing "chain $chain $clock [llength $names]"
    foreach name $names {
        puts $listing "  $name"
    }
    puts "Scan chain $chain on $clock: [llength $names] flops, ending on [lindex $names end]"
}
close $listing
