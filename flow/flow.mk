# Physical flow of mirissa_oqu on OpenROAD-flow-scripts
#
#   make -f flow/flow.mk place                      synthesis through detailed placement
#   make -f flow/flow.mk place FLOW_VARIANT=trial   a second run beside the first

OQU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(OQU_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8

# The platform's list plus DFFHQx4, which has no scan twin. The platform config overwrites a
# setting from the design config, so this one goes on make's command line.
OQU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OQU_RESULTS = $(WORK_HOME)/results/asap7/mirissa_oqu/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(OQU_ROOT)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(OQU_DONT_USE)'

.PHONY: synth floorplan place cts grt route final check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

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

check-floorplan: place
	openroad -no_init -exit -threads 4 \
		-python $(OQU_ROOT)/scripts/check_floorplan.py $(OQU_RESULTS)/3_5_place_dp.odb
