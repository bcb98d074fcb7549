# Scan chains reordered by clock leaf, after the tree and before hold repair

# post_cts.tcl sources this in its own scope and reads the SDC right after, which looks for
# clk_period and scan_enable: no variable here may take those names.
set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

proc scan_pin {term} {
    expr {$term ne "" && ![catch {$term getInst}]}
}

proc scan_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach port [$net getBTerms] {
        return $port
    }
    return ""
}

# The flop or port that drives a scan input, through the buffers that placement repair added
proc scan_source {net} {
    set source [scan_driver $net]
    while {[scan_pin $source] && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
        set source [scan_driver [[[$source getInst] findITerm A] getNet]]
    }
    return $source
}

proc scan_flop {term} {
    expr {[scan_pin $term] && [string match SDFH* [[[$term getInst] getMaster] getName]]
          && [[$term getMTerm] getName] eq "QN"}
}

# Leaf net and gated branch of a flop. The branch is the clock gate output, or the clock port,
# that the leaf hangs from through tree buffers.
proc scan_clock {flop} {
    set leaf [[$flop findITerm CLK] getNet]
    set net $leaf
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [scan_driver $net]
        if {![scan_pin $source] || ![regexp {^(BUF|HB|INV|CKINV)} [[[$source getInst] getMaster] getName]]} {
            break
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    list [$leaf getName] [$net getName]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {one other} {
    lassign $one x0 y0
    lassign $other x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Leaf changes, branch changes and wire (dbu) along a list of flops
proc scan_figures {flops} {
    set leaves 0
    set branches 0
    set wire 0
    set previous ""
    foreach flop $flops {
        lassign [scan_clock $flop] leaf branch
        set here [scan_centre $flop]
        if {$previous ne ""} {
            lassign $previous leaf0 branch0 here0
            incr leaves [expr {$leaf ne $leaf0}]
            incr branches [expr {$branch ne $branch0}]
            incr wire [scan_distance $here0 $here]
        }
        set previous [list $leaf $branch $here]
    }
    list $leaves $branches $wire
}

# Cost of a hop between two nodes of the lists in the caller
proc scan_cost {one other} {
    upvar 1 xs xs ys ys leaves leaves branches branches leaf_cost leaf_cost branch_cost branch_cost
    expr {abs([lindex $xs $one] - [lindex $xs $other]) + abs([lindex $ys $one] - [lindex $ys $other])
          + ([lindex $leaves $one] ne [lindex $leaves $other]) * $leaf_cost
          + ([lindex $branches $one] ne [lindex $branches $other]) * $branch_cost}
}

# Segment reversals and single moves within a window, on a path whose ends stay put
proc scan_improve {nodes window leaf_cost branch_cost} {
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set leaves [lmap node $nodes {lindex $node 3}]
    set branches [lmap node $nodes {lindex $node 4}]
    set final [expr {[llength $nodes] - 2}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set changes 0

        # Reversals
        for {set i 1} {$i <= $final} {incr i} {
            set before [expr {$i - 1}]
            for {set j [expr {$i + 1}]} {$j <= min($final, $i + $window)} {incr j} {
                set after [expr {$j + 1}]
                set delta [expr {[scan_cost $before $j] + [scan_cost $i $after]
                                 - [scan_cost $before $i] - [scan_cost $j $after]}]
                if {$delta < -1} {
                    foreach list {nodes xs ys leaves branches} {
                        set $list [concat [lrange [set $list] 0 $before] [lreverse [lrange [set $list] $i $j]] \
                            [lrange [set $list] $after end]]
                    }
                    incr changes
                }
            }
        }

        # Single moves
        for {set i 1} {$i <= $final} {incr i} {
            set before [expr {$i - 1}]
            set after [expr {$i + 1}]
            set saved [expr {[scan_cost $before $i] + [scan_cost $i $after] - [scan_cost $before $after]}]
            set best -1
            set target -1
            for {set k [expr {max(0, $i - $window)}]} {$k <= min($final, $i + $window)} {incr k} {
                if {$k == $i || $k == $before} {
                    continue
                }
                set delta [expr {[scan_cost $k $i] + [scan_cost $i [expr {$k + 1}]] - [scan_cost $k [expr {$k + 1}]] - $saved}]
                if {$delta < $best} {
                    set best $delta
                    set target $k
                }
            }
            if {$target >= 0} {
                set at [expr {$target < $i ? $target + 1 : $target}]
                foreach list {nodes xs ys leaves branches} {
                    set item [lindex [set $list] $i]
                    set $list [linsert [lreplace [set $list] $i $i] $at $item]
                }
                incr changes
            }
        }
        if {!$changes} {
            break
        }
    }
    return $nodes
}

# Chains as stitched
# Each chain is traced from scan_out back to scan_in in the database, so that a second run of
# this step on the same placement starts from the placed order.
set chain_clocks {}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $listing] \n] {
    if {[lindex $line 0] eq "chain"} {
        dict set chain_clocks [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    }
}
close $listing

set scan_chains {}
dict for {chain entry} $chain_clocks {
    lassign $entry clock length
    set port [$scan_block findBTerm "scan_out\[$chain\]"]
    set source [scan_source [$port getNet]]
    set flops {}
    while {[scan_flop $source] && [llength $flops] <= $length} {
        set flops [linsert $flops 0 [$source getInst]]
        set source [scan_source [[[$source getInst] findITerm SI] getNet]]
    }
    if {$source eq "" || [scan_pin $source] || [$source getName] ne "scan_in\[$chain\]"
        || [llength $flops] != $length} {
        error "Scan chain $chain does not run from scan_in to scan_out over its $length listed flops"
    }
    dict set scan_chains $chain $flops
}

# Order within each chain
# Units are single flops or a synchronizer's two stages, which stay together and in order. The
# last unit is the flop that reset defines and stays last. The others start grouped by leaf net,
# the groups down the west half of the strip and up the east half by their centres, each group
# swept the same way. Local moves then shorten the chain where a hop saves more wire than the
# change of leaf or branch that it brings costs. On the second pass's tree, 64% of the hops
# between gated branches missed 10 ps of hold at FF, and 8% of those between leaves of one
# branch, hence the heavier weight on a change of branch.
set unit_window 60
set leaf_cost [expr {5 * $scan_dbu}]
set branch_cost [expr {20 * $scan_dbu}]
set reordered {}
dict for {chain flops} $scan_chains {
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set members [list $flop]
        if {[string match *first_stage* [$flop getName]]} {
            incr index
            lappend members [lindex $flops $index]
        }
        lappend units $members
    }
    set last [lindex $units end]
    set groups {}
    foreach members [lrange $units 0 end-1] {
        lassign [scan_clock [lindex $members 0]] leaf
        dict lappend groups $leaf [list $members {*}[scan_centre [lindex $members 0]]]
    }

    set centres {}
    dict for {leaf entries} $groups {
        set xs [lmap entry $entries {lindex $entry 1}]
        set ys [lmap entry $entries {lindex $entry 2}]
        lappend centres [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set centres [lsort -integer -index 1 $centres]
    set half [expr {[llength $centres] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $centres 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $centres $half end]]
    set swept {}
    foreach centre $down {
        lappend swept {*}[lsort -integer -decreasing -index 2 [dict get $groups [lindex $centre 0]]]
    }
    foreach centre $up {
        lappend swept {*}[lsort -integer -increasing -index 2 [dict get $groups [lindex $centre 0]]]
    }

    # scan_in and the last unit are the fixed ends of the path.
    set start [lindex [dict get $scan_chains $chain] 0]
    set nodes [list [list {} {*}[scan_centre $start] scan_in scan_in]]
    foreach entry [concat $swept [list [list $last {*}[scan_centre [lindex $last 0]]]]] {
        lassign $entry members x y
        lappend nodes [list $members $x $y {*}[scan_clock [lindex $members 0]]]
    }
    set nodes [scan_improve $nodes $unit_window $leaf_cost $branch_cost]
    dict set reordered $chain [concat {*}[lmap node $nodes {lindex $node 0}]]
}

# Restitch
# Only SI pins move. A QN net keeps its functional loads, and a buffer that repair put in
# front of a scan input alone is removed once it drives nothing.
set emptied {}
dict for {chain order} $reordered {
    set previous [[[lindex [dict get $scan_chains $chain] 0] findITerm SI] getNet]
    foreach flop $order {
        set input [$flop findITerm SI]
        set net [$input getNet]
        if {$net ne $previous} {
            $input disconnect
            $input connect $previous
            lappend emptied $net
        }
        set previous [[$flop findITerm QN] getNet]
    }
}

set removed 0
while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {[catch {$net getName}] || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    set source [scan_driver $net]
    if {$loads || $source eq ""
        || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
        continue
    }
    set buffer [$source getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend emptied $input_net
    incr removed
}

# Chain list and summary
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# Scan chains of [$scan_block getName], stitched by flow/scripts/scan_stitch.tcl and reordered by clock leaf by flow/scripts/scan_reorder.tcl"
puts $listing "# chain N CLOCK LENGTH, then its flops from scan_in to scan_out; every SDFH stage inverts (QN)"
set totals {0 0 0 0 0 0}
dict for {chain order} $reordered {
    lassign [dict get $chain_clocks $chain] clock length
    puts $listing "chain $chain $clock $length"
    foreach flop $order {
        puts $listing "  [$flop getName]"
    }
    set before [scan_figures [dict get $scan_chains $chain]]
    set after [scan_figures $order]
    lassign $before leaves0 branches0 wire0
    lassign $after leaves1 branches1 wire1
    puts [format "Scan chain %2d on %s: %3d flops, leaf changes %3d -> %3d, branch changes %3d -> %3d, wire %5.0f -> %5.0f um" \
        $chain $clock $length $leaves0 $leaves1 $branches0 $branches1 \
        [expr {$wire0 / double($scan_dbu)}] [expr {$wire1 / double($scan_dbu)}]]
    set totals [lmap total $totals figure [concat $before $after] {expr {$total + $figure}}]
}
close $listing
lassign $totals leaves0 branches0 wire0 leaves1 branches1 wire1
puts [format "Scan chains: leaf changes %d -> %d, branch changes %d -> %d, wire %.0f -> %.0f um, %d scan buffers removed" \
    $leaves0 $leaves1 $branches0 $branches1 [expr {$wire0 / double($scan_dbu)}] [expr {$wire1 / double($scan_dbu)}] $removed]
