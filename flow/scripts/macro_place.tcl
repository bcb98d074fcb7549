# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Origins on the site grid in x, and in y on both the row grid (0.27 um) and the M4 track
# grid (0.048 um), so that every signal pin sits on a track
set grid_x 0.054
set grid_y 2.16

# Nearest grid point that keeps the macro inside the core
proc snap {value size low high grid} {
    set snapped [expr {round($value / $grid) * $grid}]
    while {$snapped + $size > $high + 1e-6} {
        set snapped [expr {$snapped - $grid}]
    }
    while {$snapped < $low - 1e-6} {
        set snapped [expr {$snapped + $grid}]
    }
    return $snapped
}

# Macros by role: plane store low and high halves, depth macros by their slice of the word,
# and the query table
proc macro_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}
set plane_macros [concat [macro_named *plane_low*] [macro_named *plane_high*]]
set table_macros [macro_named *query_table*]
set depth_macros {}
foreach name [macro_named *g_macro*] {
    regexp {g_macro\\?\[(\d+)\\?\]} $name -> slice
    lappend depth_macros [list $slice $name]
}
set depth_macros [lmap entry [lsort -integer -index 0 $depth_macros] {lindex $entry 1}]
if {[llength $plane_macros] != 2 || [llength $depth_macros] != 6 || [llength $table_macros] != 1} {
    error "Expected 2 plane, 6 depth and 1 table macro, found [llength $plane_macros],\
           [llength $depth_macros] and [llength $table_macros]"
}

proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [lindex $depth_macros 0]] macro_width depth_height
lassign [master_size [lindex $table_macros 0]] table_width table_height
set halo_x $::env(MACRO_ROWS_HALO_X)

# Tile port and write datapath strip along the south edge, under the depth pairs
set tile_strip 12.96

# Clearance between a pin edge and the next macro: the width of one column of registers
set pin_clearance 6.48

# Plane store: P0 in the north-west corner and P1 right below it, both mirrored so that their
# pins face east. They stand in each other's halo, pinless edge to pinless edge.
set plane_step [expr {ceil($depth_height / $grid_y) * $grid_y}]
set top_y [snap [expr {$core_y1 - $depth_height}] $depth_height $core_y0 $core_y1 $grid_y]
set placements {}
lappend placements [lindex $plane_macros 0] $core_x0 $top_y MY
lappend placements [lindex $plane_macros 1] $core_x0 [expr {$top_y - $plane_step}] MY

# Query table: east edge, centred, pins facing west
lappend placements [lindex $table_macros 0] [expr {$core_x1 - $table_width}] \
    [expr {($core_y0 + $core_y1 - $table_height) / 2}] R0

# Depth pairs: three equal slots between the plane and table columns. Macro 2k faces east and
# macro 2k+1 faces west across the channel that holds pair k's lanes.
set inner_x0 [expr {$core_x0 + $macro_width + $pin_clearance}]
set inner_x1 [expr {$core_x1 - $macro_width - $pin_clearance}]
set depth_y [expr {$core_y0 + $tile_strip}]
set back_to_back [expr {[info exists ::env(OQU_DEPTH_BACK_TO_BACK)] && $::env(OQU_DEPTH_BACK_TO_BACK) == 1}]
if {!$back_to_back} {
    # Each pair in a slot of its own, with a halo's width of rows on either side of it
    set slot [expr {($inner_x1 - $inner_x0) / 3}]
    set pair_gap [expr {2 * $halo_x}]
    set channel [expr {$slot - 2 * $macro_width - $pair_gap}]
    for {set pair 0} {$pair < 3} {incr pair} {
        set centre [expr {$inner_x0 + ($pair + 0.5) * $slot}]
        lappend placements [lindex $depth_macros [expr {2 * $pair}]] \
            [expr {$centre - $channel / 2 - $macro_width}] $depth_y MY
        lappend placements [lindex $depth_macros [expr {2 * $pair + 1}]] \
            [expr {$centre + $channel / 2}] $depth_y R0
    }
    puts [format "Depth pairs: slot %.2f um, channel %.2f um, macros at y %.2f um" $slot $channel $depth_y]
} else {
    # Compact outline: the pinless edges of neighbouring pairs' macros (D1 and D2, D3 and D4)
    # stand together with no rows between them, as P0 and P1 do, and the three channels share
    # the rest. Each back macro goes on the first grid point clear of its neighbour.
    set channel [expr {($inner_x1 - $inner_x0 - 2 * $halo_x - 6 * $macro_width) / 3}]
    set x [expr {$inner_x0 + $halo_x}]
    for {set pair 0} {$pair < 3} {incr pair} {
        if {$pair > 0} {
            set x [expr {ceil($x / $grid_x - 1e-6) * $grid_x}]
        }
        set east_facing [expr {[snap $x $macro_width $core_x0 $core_x1 $grid_x]}]
        set west_facing [snap [expr {$east_facing + $macro_width + $channel}] $macro_width $core_x0 $core_x1 $grid_x]
        lappend placements [lindex $depth_macros [expr {2 * $pair}]] $east_facing $depth_y MY
        lappend placements [lindex $depth_macros [expr {2 * $pair + 1}]] $west_facing $depth_y R0
        set x [expr {$west_facing + $macro_width}]
    }
    puts [format "Depth pairs back to back: channel %.2f um, macros at y %.2f um" $channel $depth_y]
}

foreach {name x y orient} $placements {
    lassign [master_size $name] width height
    set x [snap $x $width $core_x0 $core_x1 $grid_x]
    set y [snap $y $height $core_y0 $core_y1 $grid_y]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "  %-48s %-3s at (%7.3f, %7.3f)" $name $orient $x $y]
}
