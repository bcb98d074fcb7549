# Hand-off views of mirissa_oqu from the final database, one corner per session
#
# Environment: VIEWS_DB, VIEWS_SPEF, VIEWS_OUT, VIEWS_CORNER (slow, fast or layout), VIEWS_LIBS

set out $::env(VIEWS_OUT)
file mkdir $out

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Layout views
if {$::env(VIEWS_CORNER) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/mirissa_oqu.lef
    write_verilog $out/mirissa_oqu.v
    exit
}

# Timing model
set ::clock_tree_built 1
set scan_enable 0
source [file join [file dirname [info script]] .. sdc flow.sdc]
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model would count the clock ports' driving cell into every arc, and the
# model's own source latency, so both are taken out before the model is written.
set_drive 0 [get_ports {clk hclk}]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mirissa_oqu_$::env(VIEWS_CORNER) \
    $out/mirissa_oqu_$::env(VIEWS_CORNER).lib
