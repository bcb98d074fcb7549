# After the tree: register files onto the register tree, port budgets, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the ungated clk tree: tree buffers whose output reaches flop clock pins
# directly, fed from a net that leads back to the clk port without a clock gate
proc leaf_buffers {root} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set flops 0
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
                incr flops
            }
        }
        if {$flops == 0} {
            continue
        }
        set source [[$inst findITerm A] getNet]
        set gated 0
        while {[llength [$source getBTerms]] == 0} {
            set driver ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
                set gated 1
                break
            }
            set source [[$driver findITerm A] getNet]
        }
        if {!$gated && [[lindex [$source getBTerms] 0] getName] eq $root} {
            lappend leaves $inst
        }
    }
    return $leaves
}

# Each register file gets a buffer of its own, fed from the tree net two levels above the leaf
# buffer nearest to it. Its two clock pins load 50 fF, which would slow that net for every flop
# below it, so the buffer carries them. The macro is then clocked about one buffer delay ahead of
# the flops that drive its inputs, which covers much of its 50 ps of hold, and those input paths
# have the setup slack to pay for it.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set levels $::env(OQU_MACRO_CLOCK_LEVELS)
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins]} {
    set leaves [leaf_buffers clk]
    if {![llength $leaves]} {
        error "No leaf buffer of the clk tree found for the register files"
    }
    set macros {}
    foreach entry $::macro_clock_pins {
        dict lappend macros [[lindex $entry 0] getInst] [lindex $entry 0]
    }
    dict for {macro pins} $macros {
        lassign [centre $macro] x y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [centre $leaf] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }

        # Climb while the tree has levels above; the root net is as high as it goes.
        set source [[$nearest findITerm A] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver [net_driver $source]
            if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
                break
            }
            set source [[$driver findITerm A] getNet]
        }

        set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]"
        set buffer [odb::dbInst_create $block $macro_buffer $name]
        [$buffer findITerm A] connect $source
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin connect $net
        }

        # Next to the clock pins, at the top of the pin edge; legalization moves it out of the keep-out.
        set pin_box [[lindex $pins 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        puts "Clock tree: [$macro getName] on [$source getName] through $name"
    }
    global_connect
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(OQU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
