# On-chip variation for the timing model that write_timing_model writes

# write_timing_model sets the SDC's derates aside while it times, and it counts the data inputs'
# driving cell into every input check. Each arc of its Liberty is therefore timed again on the
# layout, and every value moves by what it differs from these figures:
#
#   input check        the worst derated setup or hold margin without the delay of the SDC's
#                      driving cell into the pin's capacitance, which the core adds itself, and
#                      without the capture clock's latency on a path bounded with
#                      -ignore_clock_latency
#   output arc, late   the late derated arrival at the port, read at the load that the pin's
#                      capacitance and the SDC's set_load give together
#   output arc, early  the early derated arrival at that load, in a second timing group
#
# A combinational arc from an input to an output moves by the derates' difference only, late and
# early, since write_timing_model counts the driving cell into it as into the input checks.
#
# The early group differs from the late one in its sdf_cond only, because OpenSTA keeps one of
# two timing groups that agree in pins, type and conditions. With both kept, it takes the larger
# delay for late paths and the smaller for early ones.

set model_ocv_condition "early_clock_to_output"

# {pin {capacitance C groups {{related R type T tables {name {index values}}} ...}}}
proc model_arcs {liberty} {
    set channel [open $liberty r]
    set lines [split [read $channel] \n]
    close $channel
    set arcs {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            dict set arcs $pin [dict create capacitance 0.0 groups {}]
            set groups {}
            continue
        }
        if {[regexp {^\s*(bus|cell)\(} $line]} {
            set pin ""
        }
        if {$pin eq ""} continue
        if {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
            dict set arcs $pin capacitance $capacitance
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            lappend groups [dict create related "" type combinational tables {}]
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            lset groups end [dict replace [lindex $groups end] related $related]
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            lset groups end [dict replace [lindex $groups end] type $type]
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> numbers]} {
            set group [lindex $groups end]
            dict set group tables $table [list $index [split [string map {" " ""} $numbers] ,]]
            lset groups end $group
        }
        dict set arcs $pin groups $groups
    }
    return $arcs
}

# Linear in load and straight on past either end, as OpenSTA reads a one-axis table
proc table_at {index values load} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return [lindex $values 0]
    }
    set segment 0
    while {$segment < $last - 1 && $load > [lindex $index $segment+1]} {
        incr segment
    }
    lassign [lrange $index $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# {min|max {arrival load start latency margin required path_delay slack}} of the worst ends found,
# with the first pin behind the path's startpoint and its arrival
proc worst_ends {args} {
    set ends {}
    foreach path_end [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
        set side [expr {[$path_end min_max] eq "min" ? "min" : "max"}]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[dict exists $ends $side] && [dict get $ends $side slack] <= $slack} continue
        set load [lindex [get_property $path_end points] 1]
        dict set ends $side [dict create slack $slack \
            arrival [sta::time_sta_ui [$path_end data_arrival_time]] \
            load [get_property $load pin] \
            start [get_property $load arrival] \
            latency [sta::time_sta_ui [$path_end target_clk_delay]] \
            margin [sta::time_sta_ui [$path_end margin]] \
            required [sta::time_sta_ui [$path_end data_required_time]] \
            path_delay [$path_end is_path_delay]]
    }
    return $ends
}

# Times every arc of the model on the layout, with the SDC's derates and then without them.
# Returns {derated|plain {pin,related,rise|fall {min|max ends}}}.
proc measure_model_arcs {arcs} {
    set clocks {}
    set combinational {}
    set checked {}
    dict for {pin attributes} $arcs {
        foreach group [dict get $attributes groups] {
            switch [dict get $group type] {
                setup_rising - hold_rising {
                    dict lappend clocks [dict get $group related] $pin
                    lappend checked $pin
                }
                rising_edge {
                    dict lappend clocks [dict get $group related] $pin
                }
                combinational {
                    lappend combinational [list [dict get $group related] $pin]
                }
                min_clock_tree_path - max_clock_tree_path {}
                default {
                    error "$pin has a [dict get $group type] arc, which the derate measurement does not handle"
                }
            }
        }
    }
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in [dict keys $clocks]} continue
        set port
    }]

    set timed {}
    foreach pass {derated plain} {
        if {$pass eq "plain"} {
            unset_timing_derate
        }
        set first 1
        dict for {clock pins} $clocks {
            set_input_delay 0 -clock $clock $inputs
            set_output_delay 0 -clock $clock [all_outputs]
            foreach pin [lsort -unique $pins] {
                set port [get_ports $pin]
                foreach rf {rise fall} {
                    if {[get_property $port direction] eq "input"} {
                        set ends [worst_ends -${rf}_from $port -to [get_clocks $clock] -path_delay min_max]
                    } else {
                        set ends [worst_ends -rise_from [get_clocks $clock] -${rf}_to $port -path_delay min_max]
                    }
                    dict set timed $pass $pin,$clock,$rf $ends
                }
            }
            if {$first} {
                foreach arc $combinational {
                    lassign $arc from to
                    foreach rf {rise fall} {
                        dict set timed $pass $to,$from,$rf [worst_ends -from [get_ports $from] \
                            -${rf}_to [get_ports $to] -path_delay min_max -unconstrained]
                    }
                }
                set first 0
            }
            unset_input_delay -clock $clock $inputs
            unset_output_delay -clock $clock [all_outputs]
        }
    }

    # Input drive as the core times it
    # The core sees the driving cell into the pin's capacitance, lumped, where the layout has the
    # port's wire behind it. Each input net gets that lumped load, and the driving cell's delay is
    # read at the first pin of every measured path. The derates are unset by now, so that delay is
    # scaled by the ratio of derated to plain delay of the same edge on the layout.
    set_input_delay 0 -clock [lindex [dict keys $clocks] 0] $inputs
    foreach pin [lsort -unique $checked] {
        sta::set_pi_model $pin 0 0 [dict get $arcs $pin capacitance]
    }
    dict for {key ends} [dict get $timed derated] {
        lassign [split $key ,] pin clock rf
        if {$pin ni $checked} continue
        dict for {side end} $ends {
            set plain [dict get $timed plain $key $side]
            foreach load [list [dict get $end load] [dict get $plain load]] {
                sta::set_elmore $pin $load 0
            }
        }
    }
    dict for {key ends} [dict get $timed derated] {
        lassign [split $key ,] pin clock rf
        if {$pin ni $checked} continue
        dict for {side end} $ends {
            set plain [dict get $timed plain $key $side]
            set lumped [get_property [dict get $end load] arrival_${side}_$rf]
            set derate [expr {[dict get $plain start] > 0 ? [dict get $end start] / [dict get $plain start] : 1.0}]
            dict set timed derated $key $side drive [expr {$lumped * $derate}]
        }
    }
    return $timed
}

# The check's margin as write_timing_model takes it, with the driving cell and everything behind
# it, or as the core should read it, behind the driving cell's lumped delay. The latter drops the
# capture clock's latency where the required time stays put while that latency moves with the
# derates, which marks a path delay bound with -ignore_clock_latency.
proc check_margin {ends plain side own} {
    set data [expr {[dict get $ends arrival] - ($own ? [dict get $ends drive] : 0)}]
    set latency [dict get $ends latency]
    if {$own && [dict get $ends path_delay]} {
        set required_shift [expr {[dict get $ends required] - [dict get $plain required]}]
        set latency_shift [expr {$latency - [dict get $plain latency]}]
        if {abs($required_shift) < abs($required_shift - $latency_shift)} {
            set latency 0.0
        }
    }
    if {$side eq "max"} {
        return [expr {$data - $latency + [dict get $ends margin]}]
    }
    return [expr {$latency - $data + [dict get $ends margin]}]
}

# Shift of every table of the model: {pin {group {table shift}}}, and for output arcs the shift
# of the early copy as table early_rise or early_fall.
proc model_shifts {arcs timed} {
    set shifts {}
    dict for {pin attributes} $arcs {
        set number -1
        foreach group [dict get $attributes groups] {
            incr number
            set related [dict get $group related]
            set type [dict get $group type]
            if {$type in {min_clock_tree_path max_clock_tree_path}} continue
            foreach rf {rise fall} {
                set key $pin,$related,$rf
                set derated [dict get $timed derated $key]
                set plain [dict get $timed plain $key]
                if {$type in {setup_rising hold_rising}} {
                    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                    set table ${rf}_constraint
                    if {![dict exists $derated $side] || ![dict exists $plain $side]} {
                        error "$pin $type $rf to $related: the layout has no such check"
                    }
                    set written [lindex [dict get $group tables $table] 1 0]
                    set writer [check_margin [dict get $plain $side] [dict get $plain $side] $side 0]
                    if {abs($writer - $written) > 0.01} {
                        error "$pin $type $rf: write_timing_model wrote $written, the layout without derates reads $writer"
                    }
                    set own [check_margin [dict get $derated $side] [dict get $plain $side] $side 1]
                    dict set shifts $pin $number $table [expr {$own - $writer}]
                } else {
                    set table cell_$rf
                    if {![dict exists $derated max] || ![dict exists $derated min]} {
                        error "$pin $type $rf from $related: the layout has no such path"
                    }
                    set port [get_ports $pin]
                    set load [expr {[dict get $attributes capacitance]
                        + [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
                        + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
                    lassign [dict get $group tables $table] index values
                    set written [table_at $index $values $load]
                    set late [dict get $derated max arrival]
                    set early [dict get $derated min arrival]
                    if {$type eq "combinational"} {
                        set written [dict get $plain max arrival]
                    }
                    dict set shifts $pin $number $table [expr {$late - $written}]
                    dict set shifts $pin $number early_$rf [expr {$early - $written}]
                    puts [format "Model arc %s %s from %s: written %.1f ps at %.1f fF, layout %.1f ps without derates, late %.1f early %.1f ps with them" \
                        $pin $rf $related $written $load [dict get $plain max arrival] $late $early]
                }
            }
        }
    }
    return $shifts
}

proc shifted_values {line shift} {
    regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail
    set moved [lmap value [split [string map {" " ""} $numbers] ,] {
        format %.5f [expr {$value + $shift}]
    }]
    return $head[join $moved ,]$tail
}

# Rewrites the Liberty with the shifted tables, and an early copy of every output arc
proc write_shifted_model {raw shifted shifts} {
    set channel [open $raw r]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set out {}
    set group {}
    set depth 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set number -1
        }
        if {!$depth && [regexp {^\s*timing\(\)\s*\{} $line]} {
            incr number
            set group [list $line]
            set depth 1
            continue
        }
        if {!$depth} {
            lappend out $line
            continue
        }
        lappend group $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth} continue

        set late {}
        set early {}
        set type combinational
        foreach text $group {
            regexp {^\s*timing_type : (\w+);} $text -> type
            if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $text -> table]} {
                set shift [expr {[dict exists $shifts $pin $number $table] ? [dict get $shifts $pin $number $table] : ""}]
                set early_shift ""
                if {[regexp {^cell_(rise|fall)$} $table -> rf] && [dict exists $shifts $pin $number early_$rf]} {
                    set early_shift [dict get $shifts $pin $number early_$rf]
                }
            }
            if {[regexp {^\s*values\(} $text] && $shift ne ""} {
                lappend late [shifted_values $text $shift]
                lappend early [shifted_values $text [expr {$early_shift eq "" ? $shift : $early_shift}]]
                continue
            }
            lappend late $text
            lappend early $text
            if {[regexp {^(\s*)related_pin : } $text -> indent]} {
                lappend early "${indent}sdf_cond : \"$::model_ocv_condition\";"
            }
        }
        lappend out {*}$late
        if {[dict exists $shifts $pin $number early_rise]} {
            if {$type ni {rising_edge combinational}} {
                error "$pin: early copy of a $type arc"
            }
            lappend out {*}$early
        }
        set group {}
    }
    set channel [open $shifted w]
    puts $channel [join $out \n]
    close $channel
}
