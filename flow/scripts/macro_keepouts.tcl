# Keep-outs around the placed macros
#
# These are made after the macro placer's stage, which counts them against the room it needs
# for the standard cells even when every macro is already fixed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Keep-outs: a placement blockage around each macro, as wide as the rows cut for it
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] $inst
}

# Channel mouths
# Soft blockages of this depth over each channel's north opening keep the placer from packing
# lane logic where the channel's wires leave it. Zero leaves the mouths open.
set mouth_depth [expr {[info exists ::env(OQU_CHANNEL_MOUTH)] ? $::env(OQU_CHANNEL_MOUTH) : 0}]
if {$mouth_depth > 0} {
    set depth_macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *g_macro* [$inst getName]]} {
            lappend depth_macros $inst
        }
    }
    set depth_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $depth_macros]
    for {set pair 0} {$pair < 3} {incr pair} {
        set left [lindex $depth_macros [expr {2 * $pair}]]
        set right [lindex $depth_macros [expr {2 * $pair + 1}]]
        set top [[$left getBBox] yMax]
        set mouth [odb::dbBlockage_create $block [[$left getBBox] xMax] $top \
            [[$right getBBox] xMin] [expr {$top + round($mouth_depth * $dbu)}]]
        $mouth setSoft
    }
}
