# Slew swaps of the post-route ECO, sourced by flow/eco/hold_eco.tcl
#
# With OQU_ECO_SLEW_LIMIT (ps) set, the driver of each net whose sinks' slew on the routed
# extraction exceeds it at either corner goes from LVT to SLVT, a stronger drive on the same
# layout. The hold swaps below then see the faster data.
set slew_limit $::env(OQU_ECO_SLEW_LIMIT)
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
set over {}
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set slew [net_slew $net]
    if {$slew > $slew_limit} {
        lappend over $net $slew
    }
}
puts "Slew ECO: [expr {[llength $over] / 2}] nets with a sink over $slew_limit ps"
set slew_swaps 0
foreach {net slew} $over {
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [sta::sta_to_db_inst [$pin instance]]
    }
    set faster [expr {$driver eq "" ? "" : [twin [[$driver getMaster] getName] L SL]}]
    if {$faster eq ""} {
        puts [format "Slew ECO: %s %.1f ps, no faster twin of its driver" [get_full_name $net] $slew]
        continue
    }
    set old [[$driver getMaster] getName]
    swap $driver $faster
    incr slew_swaps
    puts [format "Slew ECO: %s %s -> %s, %s %.1f -> %.1f ps" [$driver getName] $old $faster \
        [get_full_name $net] $slew [net_slew $net]]
}
puts "Slew ECO: $slew_swaps drivers swapped"
