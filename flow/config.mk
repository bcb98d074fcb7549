# Mirissa-OQU on OpenROAD-flow-scripts, ASAP7

export OQU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export OQU_SCRIPTS = $(OQU_ROOT)/flow/scripts

# Design
export DESIGN_NAME     = mirissa_oqu
export DESIGN_NICKNAME = mirissa_oqu
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(OQU_ROOT)/rtl/*.sv))
export SDC_FILE      = $(OQU_ROOT)/flow/sdc/flow.sdc
export OQU_SDC       = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The register files have a typical view only, so the same Liberty serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(OQU_SCRIPTS)/wire_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL  = $(OQU_SCRIPTS)/synth_keep.tcl
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock full-adder map chains FAx1 cells, which are too slow at this clock.
export ADDER_MAP_FILE :=

# Floorplan
export CORE_UTILIZATION  = 56
export CORE_ASPECT_RATIO = 0.625
# Side margins 1.6 times the top and bottom ones keep the die at 1.6:1 like the core.
export CORE_MARGIN       = 2.16 2.16 3.456 3.456
export POST_FLOORPLAN_TCL   = $(OQU_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(OQU_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(OQU_SCRIPTS)/macro_keepouts.tcl
export MACRO_PLACE_HALO     = 2.16 2.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16

# The first placement routed globally without overflow, so the channel mouths stay open.
export OQU_CHANNEL_MOUTH    = 0
export TAPCELL_TCL          = $(OQU_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(OQU_SCRIPTS)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OQU_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(OQU_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(OQU_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL               = $(OQU_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL         = $(OQU_SCRIPTS)/supply_connect.tcl
# Side pins use M6 as well as M4, since many stand in front of a macro and their wires pass
# over it.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Repair meets slew and load limits against the flow's estimates, and sign-off's extraction
# read the scan enable tree 2% above the limit, so repair aims 10% inside them.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# Clock tree
export PRE_CTS_TCL  = $(OQU_SCRIPTS)/cts_macros.tcl
export POST_CTS_TCL = $(OQU_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder puts the clock gates on a tree of their own and balances the gated branches
# against the free ones. At its default, one leaf served gates up to 67 um apart; at 20 um the
# whole tree came out 15 ps earlier with the same spread.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_max_diameter 20 \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# A leaf whose flops span more than this (um, half-perimeter) is split after the tree is built.
export OQU_LEAF_SPAN = 50

# Each register file hangs, through a buffer of its own, on the free tree net within this reach
# (um) whose arrival clocks it this much (ps, at SS) ahead of the median register.
export OQU_MACRO_CLOCK_LEAD  = 60
export OQU_MACRO_CLOCK_REACH = 40

# After the tree, gated branches more than a delay buffer from the median register are moved
# toward it, and each scan chain is reordered by clock leaf so that most QN to SI hops stay on
# one leaf and need no hold buffer.
export OQU_CLOCK_TRIM    = 1
export OQU_SCAN_REORDER  = 1
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(OQU_SCRIPTS)/supply_connect.tcl

# Final
export PRE_FINAL_REPORT_TCL = $(OQU_SCRIPTS)/upper_layer_rc.tcl
export GDS_ALLOW_EMPTY = fakeregfile.*
