# Limits of revision 2, the functional ECO on release 1.0.1: the released unit's, unchanged
include = "signoff/mirissa_oqu.limits.toml"
