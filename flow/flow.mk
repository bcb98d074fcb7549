# Physical flow of mirissa_oqu on OpenROAD-flow-scripts
#
#   make -f flow/flow.mk place                      synthesis through detailed placement
#   make -f flow/flow.mk place FLOW_VARIANT=trial   a second run beside the first
#   make -f flow/flow.mk place FLOW_VARIANT=compact OQU_CONFIG=flow/compact/config.mk
#                                                   the compact outline (flow/compact/compact.mk)

OQU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL := /bin/bash

FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(OQU_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
# ORFS design configuration: the release's, or the compact outline's
OQU_CONFIG   ?= $(OQU_ROOT)/flow/config.mk

# The platform's list plus DFFHQx4, which has no scan twin. The platform config overwrites a
# setting from the design config, so this one goes on make's command line.
OQU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OQU_RESULTS = $(WORK_HOME)/results/asap7/mirissa_oqu/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(OQU_CONFIG)) \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(OQU_DONT_USE)'

.PHONY: synth floorplan gp place cts grt route final check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

gp:
	$(ORFS) $(OQU_RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) $(OQU_RESULTS)/3_5_place_dp.odb

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish
	$(MAKE) --no-print-directory -f $(OQU_ROOT)/flow/flow.mk eco

check-floorplan: place
	openroad -no_init -exit -threads 4 \
		-python $(OQU_ROOT)/scripts/check_floorplan.py $(OQU_RESULTS)/3_5_place_dp.odb

# Post-route hold ECO
# Copies what the final report needs from the routed variant, repairs hold on the extracted
# database and runs the final report and GDS merge in a variant of its own.
ECO_VARIANT         ?= eco
OQU_ECO_HOLD_MARGIN ?= 2
# 1: a second pass reads the first one's result in the shift mode at FF alone, as sign-off
# does: with both corners loaded, the port budgets' reference arrival read 4.2 ps of hold more
# than a session of one corner (flow/eco/hold_eco.tcl)
OQU_ECO_SHIFT_PASS  ?= 0
# and its hold margin (ps)
OQU_ECO_SHIFT_MARGIN ?= $(OQU_ECO_HOLD_MARGIN)
ECO_RESULTS = $(WORK_HOME)/results/asap7/mirissa_oqu/$(ECO_VARIANT)
ECO_INPUTS  = 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 5_route.sdc 6_1_fill.sdc clock_period.txt \
              mem.json scan_chains.txt

ORFS_ECO = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(OQU_CONFIG)) \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(OQU_DONT_USE)'

.PHONY: eco
eco: $(ECO_RESULTS)/eco.done

$(ECO_RESULTS)/eco.done: $(OQU_RESULTS)/6_final.odb $(OQU_RESULTS)/6_final.spef $(OQU_ROOT)/flow/eco/hold_eco.tcl \
		$(OQU_ROOT)/flow/eco/eco_timing.tcl $(OQU_ROOT)/flow/eco/slew_swap.tcl
	rm -rf $(ECO_RESULTS) $(foreach kind,logs reports objects,$(WORK_HOME)/$(kind)/asap7/mirissa_oqu/$(ECO_VARIANT))
	mkdir -p $(ECO_RESULTS)
	cp -p $(addprefix $(OQU_RESULTS)/,$(ECO_INPUTS)) $(ECO_RESULTS)/
	OQU_ECO_SOURCE=$(OQU_RESULTS) OQU_ECO_HOLD_MARGIN=$(OQU_ECO_HOLD_MARGIN) \
		$(if $(filter 1,$(OQU_ECO_SHIFT_PASS)),OQU_ECO_SETUP_DUMP=$(ECO_RESULTS)/eco_setup_slack.tsv) \
		$(ORFS_ECO) run RUN_SCRIPT=$(OQU_ROOT)/flow/eco/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(if $(filter 1,$(OQU_ECO_SHIFT_PASS)),OQU_ECO_SOURCE=$(OQU_RESULTS) \
		OQU_ECO_INPUT=$(ECO_RESULTS)/6_1_fill.odb \
		OQU_ECO_SDC=$(OQU_ROOT)/flow/sdc/shift.sdc OQU_ECO_SETUP_FROM=$(ECO_RESULTS)/eco_setup_slack.tsv \
		$(ORFS_ECO) run CORNERS=fast OQU_ECO_HOLD_MARGIN=$(OQU_ECO_SHIFT_MARGIN) \
			RUN_SCRIPT=$(OQU_ROOT)/flow/eco/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_shift)
	$(ORFS_ECO) do-6_report do-6_final.sdc
	$(ORFS_ECO) do-gds
	$(MAKE) --no-print-directory -f $(OQU_ROOT)/flow/flow.mk eco-timing
	touch $@

# Setup at SS and hold at FF of the ECO's result in both modes, each in a session of its own
.PHONY: eco-timing
eco-timing:
	rm -f $(ECO_RESULTS)/eco_timing.tsv
	for mode in func shift; do for corner in slow fast; do \
		libs="$$($(ORFS_ECO) -s print-$${corner^^}_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
		ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
		ECO_SDC=$(OQU_ROOT)/flow/sdc/$$mode.sdc ECO_CORNER=$$corner ECO_LIBS="$$libs" \
		ECO_OUT=$(ECO_RESULTS)/eco_timing_$${mode}_$${corner}.tsv \
		openroad -no_init -exit -threads 4 $(OQU_ROOT)/flow/eco/eco_timing.tcl \
			> $(WORK_HOME)/logs/asap7/mirissa_oqu/$(ECO_VARIANT)/6_0_eco_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(WORK_HOME)/logs/asap7/mirissa_oqu/$(ECO_VARIANT)/6_0_eco_$${mode}_$$corner.log; exit 1; }; \
		cat $(ECO_RESULTS)/eco_timing_$${mode}_$${corner}.tsv >> $(ECO_RESULTS)/eco_timing.tsv; \
	done; done
	@cat $(ECO_RESULTS)/eco_timing.tsv
	@awk -F'\t' '$$4 < 0 { bad = 1; print "ECO timing miss: " $$0 } END { exit bad }' $(ECO_RESULTS)/eco_timing.tsv
