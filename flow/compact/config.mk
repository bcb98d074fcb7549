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
