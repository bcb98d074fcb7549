# Mirissa-OQU build and check targets

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_CONFIG := signoff/mirissa_oqu.toml
SIGNOFF_JOBS ?= 8
PLACED := build/flow/results/asap7/mirissa_oqu/base
RESULTS := build/flow/results/asap7/mirissa_oqu/eco

.PHONY: all ci check-function check-layout signoff-early signoff own-checks clean

all: final

-include tb/tb.mk
-include formal/model.mk
-include flow/flow.mk
-include scripts/xcheck/xcheck.mk
-include scripts/scan/scan.mk

# Landing checks: lock, design, bench and mutants, then the flow through placement
ci: check-function place signoff-early check-layout check-floorplan

check-function:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED)/3_5_place_dp.odb --out build/signoff/early

check-layout: place
	signoff run $(SIGNOFF_CONFIG) -j 4 -D results=$(PLACED) -D stage=3_5_place_dp --only macros,grid,placement \
		--out build/signoff/placed

# The project's own checks on the final layout, then the whole sign-off run
own-checks: final
	$(MAKE) xcheck NETLIST=$(RESULTS)/6_final.v
	$(MAKE) scan-flush NETLIST=$(RESULTS)/6_final.v SCAN_RESULTS=$(RESULTS)
	openroad -no_init -exit -python scripts/check_implementation.py $(RESULTS)/6_final.odb \
		--spef $(RESULTS)/6_final.spef

signoff: final own-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*

# Hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC
VIEWS := build/views
ORFS_PRINT = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow

.PHONY: views
views: final
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/mirissa_oqu.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/mirissa_oqu.spef
	cp flow/sdc/flow.sdc flow/sdc/func.sdc flow/sdc/shift.sdc $(VIEWS)/
	for corner in layout slow fast; do \
		case $$corner in \
			fast) libs="$$($(ORFS_PRINT) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" ;; \
			*) libs="$$($(ORFS_PRINT) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" ;; \
		esac; \
		VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_SPEF=$(RESULTS)/6_final.spef VIEWS_OUT=$(VIEWS) \
		VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" \
		openroad -no_init -exit -threads 4 flow/views/write_views.tcl > $(VIEWS)/$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	ls -l $(VIEWS)
