# Wire capacitance of clock nets and of a sample of signal nets, from the global-route estimate
# or from a SPEF, with each net's routed length by layer from the database's wires or guides.
# Environment: HOLD_DB, HOLD_LIBS, HOLD_RC (global or a SPEF path), HOLD_OUT
foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(HOLD_RC) eq "global"} {
    estimate_parasitics -global_routing
} else {
    read_spef $::env(HOLD_RC)
}
set corner [sta::cmd_scene]
set out [open $::env(HOLD_OUT) w]
set block [ord::get_db_block]
set i 0
foreach net [$block getNets] {
    incr i
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    if {$type ne "CLOCK" && $i % 20 != 0} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set pin_cap [$sta_net pin_capacitance $corner max]
    set wire_cap [$sta_net wire_capacitance $corner max]
    puts $out "[$net getName]\t$type\t[expr {$pin_cap * 1e15}]\t[expr {$wire_cap * 1e15}]\t[expr {[$net getNonDefaultRule] ne "NULL"}]"
}
close $out
