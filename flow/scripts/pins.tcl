# Pin plan: each interface on the edge that faces its logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Results above the middle of the east edge, AHB-Lite and the fabric clock below it, beside
# the count, merge and register logic that the query table's pins face
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# West: rasterizer work items and plane records. Pins in front of the plane macros climb to
# M5 or M6 within the die margin and cross over them.
set_io_pin_constraint -region left:* -pin_names [ports_matching {wi_* pl_*}]

# South: tile depth load and store
set_io_pin_constraint -region bottom:* -pin_names [ports_matching ts_*]

# East: results, AHB-Lite and the fabric clock
set_io_pin_constraint -region right:[format "%.3f-*" $middle] -pin_names [ports_matching res_*]
set_io_pin_constraint -region right:[format "0-%.3f" $middle] -pin_names [ports_matching {ahb_* hclk hresetn}]

# North: main clock, reset and scan
set_io_pin_constraint -region top:* -pin_names [ports_matching {clk rst_n scan_*}]
