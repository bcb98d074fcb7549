# Fill cells back into the gaps that the ECO left, then the flow's final report reads the result

read_db $::env(RESULTS_DIR)/5_eco_routed.odb
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
