# Sign-off configuration of mirissa_oqu, the flat hard macro
include = ["signoff/mirissa_oqu.limits.toml", "signoff/mirissa_oqu_common.toml"]
design = "design.json"
patience = 4

# Sign-off reads the post-route ECO variant. The CI run judges the placed database with
# -D results=build/flow/results/asap7/mirissa_oqu/base -D stage=3_5_place_dp.
[vars]
results = "build/flow/results/asap7/mirissa_oqu/eco"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Hand-off views that make views writes from the final database
[[rebuilt]]
committed = "views/mirissa_oqu.lef"
built = "build/views/mirissa_oqu.lef"

[[rebuilt]]
committed = "views/mirissa_oqu_*.lib"
built = "build/views/mirissa_oqu_*.lib"

[[rebuilt]]
committed = "views/mirissa_oqu_*.sdc"
built = "build/views/mirissa_oqu_*.sdc"
