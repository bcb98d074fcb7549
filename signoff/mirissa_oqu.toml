# Sign-off configuration of mirissa_oqu, the flat hard macro
include = "signoff/mirissa_oqu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mirissa_oqu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mirissa_oqu/base/6_final.odb"
gds = "build/flow/results/asap7/mirissa_oqu/base/6_final.gds"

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
