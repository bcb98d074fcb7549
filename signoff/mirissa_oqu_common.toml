# Modes, macros, ports and crossings of mirissa_oqu, the same in both revisions

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Register files, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# Port budgets that the specification's limits leave to the implementation.
# Scan ports have half a clk period outside in func and half the shift period in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# hresetn is released on an hclk edge, so it has the AHB budget.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks, the asynchronous reset and the static scan enable
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

# In shift the functional ports keep the rasterizer budget at least.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite inputs that a word-only slave does not read: the byte address
# bits, and the bit that tells SEQ from NONSEQ, which the slave treats alike.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word accesses only, and SEQ and NONSEQ transfers are served alike"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "rst_n is asynchronous to clk and enters only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_ahb_slave.flush_request", "u_regs.acknowledge", "u_regs.flush_acknowledge", "u_plane_store.pl_ready"]
reason = "four-phase request and acknowledge, the flush handshake and the clk-side ready level (merged with pl_ready by synthesis), each through oqu_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address", "u_ahb_slave.write", "u_ahb_slave.write_data"]
reason = "held stable by the hclk side while the request is high; the clk side captures them on the first cycle the synchronized request reads high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error"]
reason = "held stable by the clk side while the acknowledge is high; the hclk side takes them once the synchronized acknowledge reads high"
