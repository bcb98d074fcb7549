# Hold buffers of one database by the pins they end on, with cell count, utilization and scan wire
#
#   HOLD_DB=build/flow/results/asap7/mirissa_oqu/base/4_cts.odb \
#       openroad -no_init -no_splash -exit -threads 4 scripts/hold/hold_buffers.tcl

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
    puts "HOLD BUFFERS FAIL: no database in HOLD_DB"
    exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair names them holdN, inside a module's scope where the net belongs to one.
proc hold_buffer {inst} {
    regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc chain_cell {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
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

# Pins at the end of a run of buffers. Some hold buffers feed a port's input buffer, so the
# run is followed through every buffer, not only the hold ones.
proc end_pins {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$depth < 16 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[end_pins [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } else {
            lappend found $iterm
        }
    }
    foreach port [$net getBTerms] {
        lappend found $port
    }
    return $found
}

proc pin_class {iterm} {
    if {[catch {$iterm getInst}]} {
        return other
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return data
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        switch -- $pin {
            SI { return scan }
            D { return data }
        }
    }
    return other
}

# Hold buffers by class
set classes {scan 0 data 0 mixed 0 other 0}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    set kinds [lsort -unique [lmap iterm [end_pins [[$inst findITerm Y] getNet]] {pin_class $iterm}]]
    if {[llength $kinds] == 1} {
        dict incr classes [lindex $kinds 0]
    } else {
        dict incr classes mixed
    }
}
set holds [tcl::mathop::+ {*}[dict values $classes]]

# Cells and utilization
# Utilization counts every placed cell but fill against the core, as check_implementation.py does.
set cells 0
set logic 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cells
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr logic
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]

# Scan wire
# Each chain is traced from scan_out back to scan_in through buffers and inverters, so the
# figure follows the netlist rather than the chain list.
proc previous_stage {term} {
    set source [net_driver [$term getNet]]
    while {$source ne "" && ![catch {$source getInst}] && [chain_cell [$source getInst]]} {
        set source [net_driver [[[$source getInst] findITerm A] getNet]]
    }
    return $source
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wire 0
set stages 0
set open {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        lappend open $chain
        continue
    }
    set source [previous_stage $port]
    set later ""
    set count 0
    while {$source ne "" && ![catch {$source getInst}] && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
        set flop [$source getInst]
        if {$later ne ""} {
            lassign [centre $flop] x0 y0
            lassign [centre $later] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set later $flop
        incr count
        if {$count > 2000} {
            break
        }
        set source [previous_stage [$flop findITerm SI]]
    }
    incr stages $count
    if {$source eq "" || ![catch {$source getInst}] || [$source getName] ne "scan_in\[$chain\]"} {
        lappend open $chain
    }
}

puts "Database           $::env(HOLD_DB)"
puts [format "Hold buffers       %d (scan input %d, data input %d, mixed %d, other %d)" $holds \
    [dict get $classes scan] [dict get $classes data] [dict get $classes mixed] [dict get $classes other]]
puts [format "Cells              %d (%d without taps and macros)" $cells $logic]
puts [format "Utilization        %.1f%%" $utilization]
puts [format "Scan wire          %.0f um over %d flops" [expr {$wire / double($dbu)}] $stages]
if {[llength $open]} {
    puts "Open scan chains   $open"
    exit 1
}
