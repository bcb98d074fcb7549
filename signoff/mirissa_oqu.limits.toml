# Mirissa-OQU: the specification's limits for the top level.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is the ceiling.
cells = 100000

[limits]
ir_drop_pct = 3

# Each SRAM is taken as 2 mW for static IR drop.
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# Signals on M1 to M7, M8 and M9 for power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs: at most one main-clock period.
[timing]
max_delay_ns = 0.943

# Main clock, 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Rasterizer ports, adjacent neighbour
[[timing.port]]
name = "wi_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pl_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Tile-store port
[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite, 1.25 ns of the 2.5 ns fabric cycle
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Hazard run: one block per cycle for a full tile on one depth word
[[goal]]
figure = "bench_hazard_blocks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hazard_stalls"
max = 0

# Outline at RTL freeze: 1.6:1 rectangle at 56% starting utilization, die 150.749 x 94.218 um
[[goal]]
figure = "die_area_um2"
max = 14203.3
