# Interface groups of mirissa_oqu and their worst port paths

set groups {
    "work items"        {wi_valid wi_data[*]}                          {wi_ready}
    "plane records"     {pl_valid pl_idx[*] pl_data[*]}                {pl_ready}
    "tile depth load"   {ts_ld_valid ts_ld_last ts_ld_data[*]}         {ts_ld_ready}
    "tile depth store"  {ts_st_ready}                                  {ts_st_valid ts_st_last ts_st_data[*]}
    "results"           {res_ready}                                    {res_valid res_data[*]}
    "AHB"               {ahb_* hresetn}                                {ahb_hreadyout ahb_hrdata[*] ahb_hresp}
    "main reset"        {rst_n}                                        {}
    "scan"              {scan_in[*]}                                   {scan_out[*]}
}

# {slack startpoint endpoint} of the worst path from or to the ports, or nothing
proc worst_port_path {side direction ports} {
    set ends [get_ports -quiet -filter "direction == $direction" $ports]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ends -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ends -path_delay $side -group_path_count 1]
    }
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

# Prints a row for each group and direction and returns {group direction setup hold} rows.
proc report_port_paths {label} {
    set rows {}
    puts [format "%-6s %-18s %-4s %10s %10s  %s" $label group dir setup_ps hold_ps "worst setup path"]
    foreach {group inputs outputs} $::groups {
        foreach direction {input output} ports [list $inputs $outputs] {
            if {![llength $ports]} continue
            set setup [worst_port_path max $direction $ports]
            set hold [worst_port_path min $direction $ports]
            puts [format "%-6s %-18s %-4s %10s %10s  %s" $label $group [string range $direction 0 2] \
                [expr {[llength $setup] ? [format %.1f [lindex $setup 0]] : "none"}] \
                [expr {[llength $hold] ? [format %.1f [lindex $hold 0]] : "none"}] \
                [join [lrange $setup 1 2] " to "]]
            lappend rows [list $group $direction [lindex $setup 0] [lindex $hold 0]]
        }
    }
    return $rows
}
