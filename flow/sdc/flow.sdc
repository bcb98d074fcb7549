# Mirissa-OQU constraints (ps, fF), read by the flow as is and by func.sdc and shift.sdc

set_cmd_units -time ps -capacitance fF

if {![info exists clk_period]} {
    set clk_period 943
}
if {![info exists hclk_period]} {
    set hclk_period 2500
}
set crossing_bound 943

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so their own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# Test mode
# Sign-off holds scan_en low in func and high in shift. The flow leaves it free, so that
# shift paths get hold repair along with the functional ones.
if {[info exists scan_enable]} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

proc interface_ports {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

# Rasterizer, work items and plane records
set_input_delay {*}$clk_outside -max 380 [interface_ports input {wi_* pl_*}]
set_input_delay {*}$clk_outside -min 0 [interface_ports input {wi_* pl_*}]
set_output_delay {*}$clk_outside -max 380 [interface_ports output {wi_* pl_*}]
set_output_delay {*}$clk_outside -min 0 [interface_ports output {wi_* pl_*}]

# Results
set_input_delay {*}$clk_outside -max 420 [interface_ports input res_*]
set_input_delay {*}$clk_outside -min 0 [interface_ports input res_*]
set_output_delay {*}$clk_outside -max 420 [interface_ports output res_*]
set_output_delay {*}$clk_outside -min 0 [interface_ports output res_*]

# Tile depth load and store
set_input_delay {*}$clk_outside -max 470 [interface_ports input ts_*]
set_input_delay {*}$clk_outside -min 0 [interface_ports input ts_*]
set_output_delay {*}$clk_outside -max 470 [interface_ports output ts_*]
set_output_delay {*}$clk_outside -min 0 [interface_ports output ts_*]

# AHB-Lite on hclk
set_input_delay {*}$hclk_outside -max 1250 [interface_ports input {ahb_* hresetn}]
set_input_delay {*}$hclk_outside -min 0 [interface_ports input {ahb_* hresetn}]
set_output_delay {*}$hclk_outside -max 1250 [interface_ports output ahb_*]
set_output_delay {*}$hclk_outside -min 0 [interface_ports output ahb_*]

# Scan
# Chains 0 to 14 shift on clk and chain 15 on hclk. Every scan port has half a clk period
# outside, which is tighter than the hclk chain needs.
set scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]} -filter "name !~ *15*"]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]} -filter "name !~ *15*"]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]} -filter "name !~ *15*"]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]} -filter "name !~ *15*"]
set_input_delay {*}$hclk_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# scan_en is held in both sign-off modes. In the flow it only has to reach every scan flop and
# clock gate within the cycle, so it gets no budget outside.
set_input_delay {*}$clk_outside 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside 0 [get_ports scan_en] -add_delay

# Clock domain crossings
# clk and hclk are asynchronous. Each crossing enters a two-flop synchronizer or is data held
# stable by the four-phase handshake, so it is bounded to one clk period and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous reset input
# rst_n enters only its two-flop synchronizer. The zero input delay only ties the port to clk for
# check_setup; the path is bounded like a crossing and has no hold check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# A flow variant may bound fanout for the repairs (OQU_MAX_FANOUT, set by the compact outline's
# configuration). Sign-off and the hand-off views read this file without it.
if {[info exists ::env(OQU_MAX_FANOUT)] && $::env(OQU_MAX_FANOUT) ne ""} {
    set_max_fanout $::env(OQU_MAX_FANOUT) [current_design]
}
