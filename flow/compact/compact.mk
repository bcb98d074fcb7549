# The compact outline (release 1.2): revision 2's function on a die 90% of release 1.0.1's
#
#   make compact-gp        synthesis of the patched RTL through global placement
#   make compact-place     through detailed placement
#   make compact-final     through routing, the hold ECO, final report and GDS
#
# Its own variants (compact, and compact_eco for the hold ECO) at 7 threads, pinned from the
# first run, so that it runs beside the release's 8.

COMPACT_CORES := 7
COMPACT_CONFIG := flow/compact/config.mk
COMPACT_PLACED := build/flow/results/asap7/mirissa_oqu/compact
COMPACT_RESULTS := build/flow/results/asap7/mirissa_oqu/compact_eco
SIGNOFF_COMPACT_CONFIG := signoff/mirissa_oqu_compact.toml
SIGNOFF_COMPACT_FLAGS ?=
# The post-route hold ECO leaves 4 ps of hold at FF rather than the release's 2: in the parent
# stand-in the compact layout's shift path into u_tile_port.ts_ld_ready lost 2.6 ps (3.6 with a
# weak core leaf) against the unit alone (runs record Compact route and sign-off).
COMPACT_HOLD_MARGIN := 4
# The shift pass leaves 6 ps: with it at 4, the parent stand-in's own timing of the unit alone
# read the shift mode's port paths at FF 0.75 ps below the ECO's, and the weak core leaf took
# 3.62 ps more (-0.02 ps).
COMPACT_SHIFT_MARGIN := 6
# Its ECO reads the shift mode in a second pass: in the second compact layout the flow's
# constraints read +4.5 ps of hold at FF on the input path into u_tile_port.ts_ld_ready, and the
# shift mode, whose port budgets count from an earlier reference register, -1.18 ps.
COMPACT_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=compact ECO_VARIANT=compact_eco \
	NUM_CORES=$(COMPACT_CORES) OQU_CONFIG=$(COMPACT_CONFIG) OQU_ECO_HOLD_MARGIN=$(COMPACT_HOLD_MARGIN) \
	OQU_ECO_SHIFT_PASS=1 OQU_ECO_SHIFT_MARGIN=$(COMPACT_SHIFT_MARGIN)

.PHONY: compact-gp compact-place compact-final check-floorplan-compact compact-early \
	own-checks-compact views-compact views-check-compact compact-checks

compact-gp: eco1-rtl
	$(COMPACT_FLOW) gp

compact-place: eco1-rtl
	$(COMPACT_FLOW) place

compact-final: eco1-rtl
	$(COMPACT_FLOW) final

# The compact variant's own floorplan check, on its fixed outline
check-floorplan-compact: compact-gp
	openroad -no_init -exit -threads 4 -python scripts/check_floorplan.py $(COMPACT_PLACED)/3_3_place_gp.odb \
		--outline compact

compact-early: compact-gp eco1-src
	signoff run $(SIGNOFF_COMPACT_CONFIG) -j 4 --early $(COMPACT_PLACED)/3_3_place_gp.odb \
		--out build/signoff/early_compact

# Own checks, views and their read-back on the compact layout
own-checks-compact: compact-final
	$(MAKE) own-checks-on RESULTS=$(COMPACT_RESULTS) OWN_TAG=_compact OWN_ID=4F510002 OWN_OUTLINE=compact \
		PARENT_MARGIN=$(COMPACT_HOLD_MARGIN)

views-compact: compact-final
	$(MAKE) views-build RESULTS=$(COMPACT_RESULTS) VIEWS=build/views_compact

views-check-compact:
	$(MAKE) views-check RESULTS=$(COMPACT_RESULTS) VIEWS=build/views_compact VIEWS_CHECK=build/views_check_compact

# Each step runs even after another failed, and the target fails if any did
compact-checks:
	status=0; \
	$(MAKE) own-checks-compact || status=1; \
	$(MAKE) views-compact || status=1; \
	$(MAKE) views-check-compact || status=1; \
	exit $$status
