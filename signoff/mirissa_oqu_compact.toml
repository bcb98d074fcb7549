# Sign-off configuration of the compact outline (release 1.2): revision 2's function, laid out
# again on a die of 142.992 x 89.370 um
include = ["signoff/mirissa_oqu_compact.limits.toml", "signoff/mirissa_oqu_common.toml"]
design = "build/eco1/src/design.json"
patience = 4

# Sign-off reads the compact flow's post-route hold ECO variant
[vars]
results = "build/flow/results/asap7/mirissa_oqu/compact_eco"
stage = "6_final"

# files.synth is the compact flow's own synthesis of the patched RTL
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Hand-off views of the compact macro
[[rebuilt]]
committed = "views/compact/mirissa_oqu.lef"
built = "build/views_compact/mirissa_oqu.lef"

[[rebuilt]]
committed = "views/compact/mirissa_oqu_*.lib"
built = "build/views_compact/mirissa_oqu_*.lib"

[[rebuilt]]
committed = "views/compact/mirissa_oqu_*.sdc"
built = "build/views_compact/mirissa_oqu_*.sdc"
