# Mirissa-OQU on the compact outline (release 1.2): revision 2's function on a fixed die of
# 142.992 x 89.370 um, 90% of release 1.0.1's. Everything not set here is the release's
# (flow/config.mk).

OQU_COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Revision 2: the released RTL with its patch, as make eco1-rtl writes it
export VERILOG_FILES := $(sort $(wildcard $(OQU_COMPACT_DIR)/../../build/eco1/rtl/*.sv))

include $(OQU_COMPACT_DIR)/../config.mk

# Outline fixed, not derived from a utilization: core 2,520 sites by 315 rows
# (136.080 x 85.050 um), with the release's margins of 3.456 um west and east and 2.16 um south
# and north. The starting utilization is a result (check_floorplan.py --outline compact).
export CORE_UTILIZATION =
export DIE_AREA  = 0 0 142.992 89.370
export CORE_AREA = 3.456 2.16 139.536 87.210

# Back-to-back macros of neighbouring depth pairs stand together with no rows between them, so
# the three channels keep their width (flow/scripts/macro_place.tcl).
export OQU_DEPTH_BACK_TO_BACK = 1

# Global placement's target density, set from the trial placement's row fill and density map
export PLACE_DENSITY ?= 0.72

# M9 supply pairs 2.7 um into the core rather than 5.4: at 5.4 the core's last VDD strap stood
# at x = 118.7 to 120.3 um, 11 um short of the query table at the east edge, while VSS had one
# over it, and sign-off read 3.34% of drop on VDD at that macro against VSS passing. At 2.7 the
# seventh pair (VSS 135.0 to 136.6, VDD 137.6 to 139.2) lies over it and the first over the
# plane store at the west edge.
export OQU_PDN_M9_OFFSET = 2.7

# Leaf buffers more than 20 um from their flops' centre move to it after the tree is built
# (flow/scripts/post_cts.tcl). The first compact layout read 89.4 ps of clock-pin slew at TT on
# the leaf of u_depth_test/evaluate_blk[4], whose buffer stood 30 to 49 um from its 10 flops at
# the centre of the gated tree's region; u_issue.item_cov's stood 60 um away.
export OQU_LEAF_PULL = 20

# Repairs split nets of more than 48 sinks. The first compact layout read 0.3233 ns of slew at
# SS (0.3403 at FF) on u_count/net4298, one BUFx10 driving 90 sinks over 25 um, which the
# placement estimate put at 0.16 ns; 46 nets had 64 sinks or more.
export OQU_MAX_FANOUT = 48

# The post-route ECO swaps to SLVT the driver of any net whose sinks' slew at SS or FF, on the
# routed extraction, exceeds 95% of the 0.32 ns limit (flow/eco/hold_eco.tcl).
export OQU_ECO_SLEW_LIMIT = 304

# The post-route ECO reads the extraction before the SDC, so that the port budgets count from the
# extracted mean register arrival, as in sign-off (flow/eco/hold_eco.tcl).
export OQU_ECO_SPEF_FIRST = 1
