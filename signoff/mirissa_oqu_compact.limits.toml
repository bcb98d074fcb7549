# Limits of the compact outline: the released unit's, on a die of at most 90% of release 1.0.1's
include = "signoff/mirissa_oqu.limits.toml"

# Die at most 12,783.0 um2 (0.9 x 14,203.3), 1.6:1 as before
[[goal]]
figure = "die_area_um2"
max = 12783.0
