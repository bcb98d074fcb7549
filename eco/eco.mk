# Revision 2, a functional ECO on the release layout

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RTL := $(ECO1)/rtl

.PHONY: eco1-rtl eco1-src eco1-synth

# Released RTL with the revision 2 patch
eco1-rtl: $(ECO1_RTL)/.patched

$(ECO1_RTL)/.patched: $(wildcard rtl/*.sv rtl/models/*.sv) eco/rtl.patch
	rm -rf $(ECO1_RTL)
	mkdir -p $(ECO1)
	cp -r rtl $(ECO1_RTL)
	patch -d $(ECO1) -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	touch $@

# Testbench, cases and design description of the patched copy; the cases are written again
# by the patched generator
eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_RTL)/.patched $(wildcard tb/*.sv tb/cells/*.sv tests/*.py tests/*.rst model/*.py) \
		design.json eco/tests.patch eco/relocate_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r tb tests model design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < eco/tests.patch
	rm -rf $(ECO1_SRC)/tests/cases
	python3 $(ECO1_SRC)/tests/gen_cases.py > $(ECO1_SRC)/gen_cases.log
	python3 eco/relocate_design.py $(ECO1_SRC)/design.json $(ECO1_RTL) $(ECO1_SRC)

# The patched RTL synthesized with the release's settings
ECO1_SYNTH := $(WORK_HOME)/results/asap7/mirissa_oqu/eco1_synth

eco1-synth: $(ECO1_SYNTH)/1_2_yosys.v

$(ECO1_SYNTH)/1_2_yosys.v: $(ECO1_RTL)/.patched flow/config.mk flow/scripts/synth_keep.tcl
	rm -rf $(ECO1_SYNTH) $(foreach kind,logs reports objects,$(WORK_HOME)/$(kind)/asap7/mirissa_oqu/eco1_synth)
	$(MAKE) --no-print-directory -f flow/flow.mk synth FLOW_VARIANT=eco1_synth \
		VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO1_RTL)/*.sv)))"

# ECO stage on the release's final database, after its hold ECO
RESULTS_ROOT := $(WORK_HOME)/results/asap7/mirissa_oqu
ECO1_START := $(RESULTS_ROOT)/eco
ECO1_FUNC := $(RESULTS_ROOT)/eco1_func
ECO1_FINAL := $(RESULTS_ROOT)/eco1
# The views name the database they came from in their headers: a path inside the checkout, as the
# release's do, so that a clone elsewhere writes the same files
ECO1_VIEWS_FROM := build/flow/results/asap7/mirissa_oqu/eco1
ECO1_COPIED := 5_route.sdc 6_1_fill.sdc clock_period.txt mem.json scan_chains.txt
ECO1_SYNTH_COPIED := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc
ECO1_LOGS := $(WORK_HOME)/logs/asap7/mirissa_oqu/eco1_func
ECO1_ROUTE_WORK := $(ECO1_LOGS)/route

ORFS_ECO1 = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=eco1_func \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(OQU_DONT_USE)'

.PHONY: eco1 eco1-place eco1-route eco1-report

eco1: $(ECO1_FINAL)/eco.done
eco1-place: $(ECO1_FUNC)/5_eco_placed.odb
eco1-route: $(ECO1_FUNC)/5_eco_routed.odb
eco1-report: $(ECO1_FUNC)/6_final.odb

# Netlist change and placement of the new cells
$(ECO1_FUNC)/5_eco_placed.odb: $(ECO1_START)/eco.done $(ECO1_SYNTH)/1_2_yosys.v \
		flow/eco1/netlist_eco.py flow/eco1/netlist.py flow/eco1/place_eco.py
	rm -rf $(ECO1_FUNC) $(foreach kind,logs reports objects,$(WORK_HOME)/$(kind)/asap7/mirissa_oqu/eco1_func)
	mkdir -p $(ECO1_FUNC)
	cp -p $(addprefix $(ECO1_START)/,$(ECO1_COPIED)) $(ECO1_FUNC)/
	cp -p $(addprefix $(ECO1_SYNTH)/,$(ECO1_SYNTH_COPIED)) $(ECO1_FUNC)/
	ECO_START=$(ECO1_START)/6_final.odb ECO_OLD_NETLIST=$(ECO1_START)/1_2_yosys.v \
	ECO_NEW_NETLIST=$(ECO1_SYNTH)/1_2_yosys.v \
		$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1/netlist_eco.py RUN_LOG_NAME_STEM=5_4_eco_netlist
	test -s $@

# Routing of the ECO's nets alone, every released wire held
$(ECO1_FUNC)/5_eco_routed.odb: $(ECO1_FUNC)/5_eco_placed.odb flow/eco1/route_rounds.sh flow/eco1/route_eco_nets.sh \
		flow/eco1/route_eco_nets.py flow/eco1/wires.py flow/eco1/check_eco_route.py flow/eco1/next_round.py flow/eco1/check_region.py \
		flow/eco1/corner_patch.py flow/eco1/place_eco.py
	rm -rf $(ECO1_ROUTE_WORK)
	ECO_ROUTE_MOVABLE=$(ECO1_FUNC)/new_cells.txt ECO_ROUTE_ROUNDS=3 flow/eco1/route_rounds.sh $(ECO1_FUNC)/5_eco_placed.odb $(ECO1_FUNC)/nets_to_route.txt $@ $(ECO1_ROUTE_WORK) \
		> $(ECO1_LOGS)/5_5_eco_route.log 2>&1 || { tail -n 30 $(ECO1_LOGS)/5_5_eco_route.log; exit 1; }
	cat $(ECO1_LOGS)/5_5_eco_route.log
	cp $(ECO1_ROUTE_WORK)/routed_nets.txt $(ECO1_FUNC)/routed_nets.txt
	test -s $@

# Fill, extraction and the final report, before any timing repair
$(ECO1_FUNC)/6_final.odb: $(ECO1_FUNC)/5_eco_routed.odb flow/eco1/fill.tcl
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1/fill.tcl RUN_LOG_NAME_STEM=5_6_eco_fill
	$(ORFS_ECO1) do-6_report do-6_final.sdc
	test -s $@

# The final report writes the SPEF beside the database; in a clean build make must know that
$(ECO1_FUNC)/6_final.spef: $(ECO1_FUNC)/6_final.odb
	test -s $@

# The release's hold ECO on that report's SPEF, then the final report and GDS again
$(ECO1_FINAL)/eco.done: $(ECO1_FUNC)/6_final.odb $(ECO1_FUNC)/6_final.spef
	$(MAKE) --no-print-directory -f flow/flow.mk eco FLOW_VARIANT=eco1_func ECO_VARIANT=eco1

# Own checks and views of revision 2
.PHONY: own-checks-eco1 views-eco1 views-check-eco1 lef-check-eco1
own-checks-eco1: eco1
	$(MAKE) own-checks-on RESULTS=$(ECO1_FINAL) OWN_TAG=_eco1 OWN_ID=4F510002
	$(MAKE) --no-print-directory eco1-frozen-check

views-eco1: eco1
	$(MAKE) views-build RESULTS=$(ECO1_VIEWS_FROM) VIEWS=build/views_eco1
	$(MAKE) --no-print-directory lef-check-eco1

views-check-eco1:
	$(MAKE) views-check RESULTS=$(ECO1_VIEWS_FROM) VIEWS=build/views_eco1 VIEWS_CHECK=build/views_check_eco1

# The core swaps the macro without a floorplan change only if the abstract is the release's
lef-check-eco1:
	python3 eco/lef_check.py views/mirissa_oqu.lef build/views_eco1/mirissa_oqu.lef

# The committed [frozen] table and goals must be the ones that this ECO run gives
.PHONY: eco1-frozen-check
eco1-frozen-check:
	mkdir -p $(ECO1)
	python3 eco/frozen_toml.py $(ECO1_FUNC)/netlist_eco.json \
		$(WORK_HOME)/logs/asap7/mirissa_oqu/eco1/6_0_eco.log $(ECO1)/frozen.toml
	diff -u signoff/mirissa_oqu_eco1_frozen.toml $(ECO1)/frozen.toml \
		|| { echo "signoff/mirissa_oqu_eco1_frozen.toml is stale: copy $(ECO1)/frozen.toml over it"; exit 1; }
