# Register files off the clock tree while it is built

# The tree builder gives macros a tree of their own, clocked well apart from the flops that feed
# them, which costs hundreds of hold buffers. Their clock pins come off here and go onto the
# register tree in post_cts.tcl.

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin has no clock"
        }
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"
