# After the tree: long leaves split, register files onto the register tree, port budgets, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Free clk tree: every net that the clk port reaches through tree buffers alone, with the
# output pin that drives it. Nets behind a clock gate are left out.
proc free_tree_nets {root} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [list [[$block findBTerm $root] getNet] ""]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net driver
        lappend found $net $driver
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $output]
                }
            }
        }
    }
    return $found
}

# Leaves among their flops
# The tree builder clusters no register tree of 200 sinks or fewer, so a small gated branch
# gets its leaves at the centres of its H-tree regions, up to 60 um from their flops, and
# their clock pins reach 150 ps of slew. Every leaf whose flops span more than
# OQU_LEAF_SPAN (half-perimeter, um) is split by halving its flops along the longer side,
# and each part gets a buffer of the leaf's cell at its centre. Flops left on a branch net,
# among more leaf buffers than flops, see that net's slew, so they get leaves of their own.
proc split_flops {flops span} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $span || [llength $flops] < 2} {
        return [list $flops]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set flops [lsort -integer -index $axis $flops]
    set half [expr {[llength $flops] / 2}]
    concat [split_flops [lrange $flops 0 [expr {$half - 1}]] $span] \
        [split_flops [lrange $flops $half end] $span]
}

proc place_at_centre {inst flops} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set master [$inst getMaster]
    set x [expr {([lindex $xs 0] + [lindex $xs end] - [$master getWidth]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end] - [$master getHeight]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set span [expr {round($::env(OQU_LEAF_SPAN) * $dbu)}]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set flops {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend flops [list $iterm $x $y]
        } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    set branch [expr {$buffers > [llength $flops]}]
    if {$driver ne "" && [llength $flops] && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend leaves $net $driver $flops $branch
    }
}

set added 0
set pulled 0
set pull [expr {[info exists ::env(OQU_LEAF_PULL)] && $::env(OQU_LEAF_PULL) ne "" ?
                round($::env(OQU_LEAF_PULL) * $dbu) : 0}]
foreach {net driver flops branch} $leaves {
    set parts [split_flops $flops $span]
    if {$branch} {
        set source $net
    } elseif {[llength $parts] > 1} {
        set source [[$driver findITerm A] getNet]
        place_at_centre $driver [lindex $parts 0]
        set parts [lrange $parts 1 end]
    } else {
        # A leaf whose flops stand together can still have its buffer at its H-tree region's
        # centre, tens of um away, and its clock pins then see that wire's slew. With
        # OQU_LEAF_PULL (um) set, such a buffer moves to its flops' centre when it stands
        # farther than that from it (Manhattan).
        if {$pull > 0} {
            lassign [centre $driver] dx dy
            set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
            set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
            set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
            set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
            set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
            if {$distance > $pull} {
                place_at_centre $driver $flops
                incr pulled
                puts [format "Clock tree: leaf buffer %s moved %.1f um to its %d flops" \
                    [$driver getName] [expr {double($distance) / $dbu}] [llength $flops]]
            }
        }
        continue
    }
    foreach part $parts {
        set name "clkbuf_leaf_part_$added"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set part_net [odb::dbNet_create $block "clknet_leaf_part_$added"]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $part_net
        foreach flop $part {
            set iterm [lindex $flop 0]
            $iterm disconnect
            $iterm connect $part_net
        }
        place_at_centre $buffer $part
        incr added
    }
    puts "Clock tree: [llength $flops] flops of [$net getName] on [llength $parts] new leaves"
}
puts "Clock tree: $added leaf buffers added, $pulled moved to their flops"

# Late gated branches, ahead of the register files' choice of tree net
if {[info exists ::env(OQU_CLOCK_TRIM)] && $::env(OQU_CLOCK_TRIM)} {
    source $::env(OQU_SCRIPTS)/clock_trim.tcl
}

# Register files onto the register tree
# Each register file gets a BUFx12 of its own next to its clock pins, which carries their
# 50 fF off the tree net. The buffer hangs on the free tree net whose arrival puts the macro
# OQU_MACRO_CLOCK_LEAD ahead of the median register, which covers the macros' 50 ps of hold
# at FF. The first choice assumes a buffer delay, the second uses the one measured.
set lead $::env(OQU_MACRO_CLOCK_LEAD)
set reach [expr {round($::env(OQU_MACRO_CLOCK_REACH) * $dbu)}]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set pin [get_pins "[$inst getName]/CLK"]
            if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                lappend registers [get_property $pin arrival_max_rise]
            }
        }
    }
    set register_median [median $registers]
    set target [expr {$register_median - $lead}]
    puts [format "Clock tree: median register arrival %.1f ps, macro target %.1f ps" $register_median $target]

    set tree [free_tree_nets clk]
    set macros {}
    foreach entry $::macro_clock_pins {
        dict lappend macros [[lindex $entry 0] getInst] [lindex $entry 0]
    }
    set buffers {}
    dict for {macro pins} $macros {
        set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]"
        set buffer [odb::dbInst_create $block $macro_buffer $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin connect $net
        }

        # Next to the clock pins; legalization moves it out of the keep-out.
        set pin_box [[lindex $pins 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        dict set buffers $macro [list $buffer [lindex $pins 0] 25.0]
    }

    for {set pass 1} {$pass <= 2} {incr pass} {
        dict for {macro entry} $buffers {
            lassign $entry buffer pin delay
            lassign [centre $buffer] x y
            set best ""
            set best_error 0
            foreach {net driver} $tree {
                if {$driver eq ""} {
                    set source_arrival 0.0
                    set distance 0
                } else {
                    lassign [centre [$driver getInst]] dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$distance > $reach} {
                        continue
                    }
                    set source_arrival [arrival "[[$driver getInst] getName]/Y"]
                }
                set error [expr {abs($source_arrival + $delay - $target)}]
                if {$best eq "" || $error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $best
        }
        estimate_parasitics -placement

        # Measured delay from the source net to the macro's clock pin, for the second choice
        dict for {macro entry} $buffers {
            lassign $entry buffer pin delay
            set source [arrival "[$buffer getName]/A"]
            set reached [arrival "[$macro getName]/[[$pin getMTerm] getName]"]
            dict set buffers $macro [list $buffer $pin [expr {$reached - $source}]]
            if {$pass == 2} {
                puts [format "Clock tree: %s on %s, arrival %.1f ps, %.1f ps ahead of the median register" \
                    [$macro getName] [[[$buffer findITerm A] getNet] getName] $reached [expr {$register_median - $reached}]]
            }
        }
    }
    global_connect
}

# Scan chains by clock branch, ahead of hold repair
if {[info exists ::env(OQU_SCAN_REORDER)] && $::env(OQU_SCAN_REORDER)} {
    source $::env(OQU_SCRIPTS)/scan_reorder.tcl
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(OQU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
