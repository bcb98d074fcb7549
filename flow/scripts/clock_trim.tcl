# Gated branches brought toward the median register

# The tree builder balances each gated branch with a chain of delay buffers ahead of its clock
# gate. On this block it overshoots by about one buffer (25 to 30 ps at SS) on a few gates,
# whose registers then sit 30 to 50 ps after the median register, and it leaves the plane setup
# gate 35 ps ahead of it. The two ends set the register spread.
set trim_block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trim_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Clock pins of the registers below a clock net, through tree buffers and clock gates
proc trim_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match SDFH* $master]} {
                lappend found $iterm
            } elseif {[regexp {^BUF} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

proc trim_stats {pins} {
    set total 0.0
    set low ""
    foreach pin $pins {
        set arrival [trim_arrival $pin]
        set total [expr {$total + $arrival}]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
    }
    list [expr {$total / [llength $pins]}] $low
}

proc trim_clock_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set pin [get_pins "[$inst getName]/CLK"]
            if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    lsort -real $arrivals
}

set arrivals [trim_clock_arrivals]
set trim_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set trim_low [lindex $arrivals 0]
puts [format "Clock trim: median register %.1f ps, spread %.1f ps" $trim_median \
    [expr {[lindex $arrivals end] - $trim_low}]]

# Late branches
# A delay buffer goes when the registers below it come closer to the median without any of
# them dropping under the earliest register of the tree.
set trimmed 0
set changed 1
while {$changed} {
    set changed 0
    foreach buffer [$trim_block getInsts] {
        if {![string match *delaybuf_* [$buffer getName]]} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        set registers [trim_registers $output]
        if {![llength $registers]} {
            continue
        }
        lassign [trim_stats $registers] mean low
        set late [expr {$mean - $trim_median}]
        set delay [expr {[trim_arrival [$buffer findITerm Y]] - [trim_arrival [$buffer findITerm A]]}]
        if {abs($late - $delay) >= abs($late) - 5.0 || $low - $delay < $trim_low} {
            continue
        }
        set name [$buffer getName]
        set input [[$buffer findITerm A] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        odb::dbInst_destroy $buffer
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        incr trimmed
        puts [format "Clock trim: %s (%.1f ps) taken out, %d registers from %.1f to %.1f ps after the median" \
            $name $delay [llength $registers] $late [expr {[lindex [trim_stats $registers] 0] - $trim_median}]]
        set changed 1
        break
    }
}

# Early branches
# A gate whose registers run well ahead of the median gets a delay buffer of the tree's own
# cell in front of its clock pin, next to it.
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set added 0
foreach gate [$trim_block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set registers [trim_registers [[$gate findITerm GCLK] getNet]]
    set clock_pin [$gate findITerm CLK]
    if {![llength $registers] || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set early [expr {$trim_median - [lindex [trim_stats $registers] 0]}]
    if {$early < 20.0} {
        continue
    }
    set source [$clock_pin getNet]
    set buffer [odb::dbInst_create $trim_block $delay_master "clkbuf_trim_$added"]
    set net [odb::dbNet_create $trim_block "clknet_trim_$added"]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr added
    puts [format "Clock trim: %s %.1f ps before the median, delay buffer added, now %.1f ps" \
        [$gate getName] $early [expr {$trim_median - [lindex [trim_stats $registers] 0]}]]
}

set arrivals [trim_clock_arrivals]
puts [format "Clock trim: %d delay buffers taken out, %d added, spread %.1f ps" $trimmed $added \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
