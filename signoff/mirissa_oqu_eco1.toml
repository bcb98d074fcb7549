# Sign-off configuration of revision 2, the functional ECO on the release 1.0.1 layout
include = ["signoff/mirissa_oqu_eco1.limits.toml", "signoff/mirissa_oqu_common.toml",
           "signoff/mirissa_oqu_eco1_frozen.toml"]
design = "build/eco1/src/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/mirissa_oqu/eco1"
stage = "6_final"

# files.synth is the patched RTL synthesized with the release's settings, so equiv proves the
# ECO netlist against it.
[files]
synth = "build/flow/results/asap7/mirissa_oqu/eco1_synth/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Revision 2's hand-off views
[[rebuilt]]
committed = "views/revision2/mirissa_oqu.lef"
built = "build/views_eco1/mirissa_oqu.lef"

[[rebuilt]]
committed = "views/revision2/mirissa_oqu_*.lib"
built = "build/views_eco1/mirissa_oqu_*.lib"

[[rebuilt]]
committed = "views/revision2/mirissa_oqu_*.sdc"
built = "build/views_eco1/mirissa_oqu_*.sdc"
