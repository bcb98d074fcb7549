# Mirissa-OQU build and check targets

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_CONFIG := signoff/mirissa_oqu.toml
SIGNOFF_FLAGS ?=
PLACED := build/flow/results/asap7/mirissa_oqu/base
RESULTS := build/flow/results/asap7/mirissa_oqu/eco

.PHONY: all ci check-function check-function-eco1 check-layout signoff-early signoff own-checks clean

all: final

-include tb/tb.mk
-include formal/model.mk
-include flow/flow.mk
-include scripts/xcheck/xcheck.mk
-include scripts/scan/scan.mk
-include scripts/parent/parent.mk
-include flow/views/handoff.mk
-include eco/eco.mk
-include flow/compact/compact.mk

# Landing checks, in four streams side by side at pinned thread counts, with the output of each
# job kept together: the release's function checks; revision 2's on the patched copy; the release
# flow through placement (8 threads) with its early sign-off, layout and floorplan checks; and the
# compact flow through global placement (7 threads) with its early sign-off and floorplan check.
# The patched copy is written first, since three streams read it.
.PHONY: ci-release ci-compact
ci: eco1-src
	$(MAKE) -j 4 -O --no-print-directory check-function check-function-eco1 ci-release ci-compact

ci-release:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-layout
	$(MAKE) --no-print-directory check-floorplan

ci-compact:
	$(MAKE) --no-print-directory compact-gp
	$(MAKE) --no-print-directory compact-early
	$(MAKE) --no-print-directory check-floorplan-compact

check-function:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/function

# Revision 2 on the patched copy
check-function-eco1: eco1-src
	signoff run $(SIGNOFF_ECO1_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/function_eco1

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED)/3_5_place_dp.odb --out build/signoff/early

check-layout: place
	signoff run $(SIGNOFF_CONFIG) -j 4 -D results=$(PLACED) -D stage=3_5_place_dp --only macros,grid,placement \
		--out build/signoff/placed

# The project's own checks on a final layout, by default the release's
OWN_TAG :=
OWN_ID := 4F510001
# release: the 56% outline of release 1.0.1; compact: the fixed outline of release 1.2
OWN_OUTLINE := release
own-checks: final
	$(MAKE) own-checks-on

.PHONY: own-checks-on
own-checks-on:
	$(MAKE) xcheck NETLIST=$(RESULTS)/6_final.v XCHECK_BUILD=build/xcheck$(OWN_TAG) XCHECK_ID=$(OWN_ID)
	$(MAKE) scan-flush NETLIST=$(RESULTS)/6_final.v SCAN_RESULTS=$(RESULTS) SCAN_BUILD=build/scan$(OWN_TAG)
	openroad -no_init -exit -python scripts/check_implementation.py $(RESULTS)/6_final.odb \
		--spef $(RESULTS)/6_final.spef --outline $(OWN_OUTLINE) --folder build/check_implementation$(OWN_TAG)
	openroad -no_init -exit -threads 4 -python scripts/check_floorplan.py $(RESULTS)/6_final.odb \
		--outline $(OWN_OUTLINE)
	$(MAKE) parent-timing PARENT_RESULTS=$(RESULTS) PARENT_BUILD=build/parent$(OWN_TAG)

# All three configurations from one build, in two streams side by side: the release flow
# (8 threads), then its checks and views beside revision 2's ECO on the release database with
# its checks and views; and the compact flow (7 threads), then its checks and views. Then the
# three sign-off runs side by side. Each part runs even after another failed, and the target
# fails if any did.
SIGNOFF_ECO1_CONFIG := signoff/mirissa_oqu_eco1.toml
SIGNOFF_ECO1_FLAGS ?=
SIGNOFF_JOBS_EACH ?= 5

.PHONY: release-checks eco1-checks signoff-release-stream signoff-compact-stream
signoff:
	status=0; \
	$(MAKE) -k -j 2 signoff-release-stream signoff-compact-stream || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_EACH) $(SIGNOFF_FLAGS) > build/signoff_release.log 2>&1 & release=$$!; \
	signoff run $(SIGNOFF_ECO1_CONFIG) -j $(SIGNOFF_JOBS_EACH) $(SIGNOFF_FLAGS) $(SIGNOFF_ECO1_FLAGS) \
		> build/signoff_eco1.log 2>&1 & revision=$$!; \
	signoff run $(SIGNOFF_COMPACT_CONFIG) -j $(SIGNOFF_JOBS_EACH) $(SIGNOFF_FLAGS) $(SIGNOFF_COMPACT_FLAGS) \
		> build/signoff_compact.log 2>&1 & compact=$$!; \
	wait $$release || status=1; \
	wait $$revision || status=1; \
	wait $$compact || status=1; \
	cat build/signoff_release.log build/signoff_eco1.log build/signoff_compact.log; \
	exit $$status

signoff-release-stream:
	$(MAKE) final
	$(MAKE) -k -j 2 release-checks eco1-checks

signoff-compact-stream:
	$(MAKE) compact-final
	$(MAKE) compact-checks

# Each step runs even after another failed, and the target fails if any did
release-checks:
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

eco1-checks:
	$(MAKE) eco1-src
	$(MAKE) eco1
	status=0; \
	$(MAKE) own-checks-eco1 || status=1; \
	$(MAKE) views-eco1 || status=1; \
	$(MAKE) views-check-eco1 || status=1; \
	exit $$status

clean:
	rm -rf build/*

# Hand-off views from the final database in $(RESULTS)
VIEWS := build/views
VIEWS_ORFS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow

.PHONY: views views-build views-check
views: final
	$(MAKE) views-build

views-build:
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/mirissa_oqu.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/mirissa_oqu.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/mirissa_oqu_ss.spef
	cp $(RESULTS)/6_final.spef $(VIEWS)/mirissa_oqu_ff.spef
	for corner in layout ss ff; do \
		case $$corner in \
			ss) libs="$$($(VIEWS_ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" ;; \
			ff) libs="$$($(VIEWS_ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" ;; \
			*) libs= ;; \
		esac; \
		VIEWS_RESULTS=$(RESULTS) VIEWS_OUT=$(VIEWS) VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" \
		openroad -no_init -exit -threads 4 flow/views/write_views.tcl > $(VIEWS)/$$corner.log 2>&1 \
			|| { tail -n 20 $(VIEWS)/$$corner.log; exit 1; }; \
		grep -h "^Mean register arrival" $(VIEWS)/$$corner.log || true; \
	done
	$(MAKE) --no-print-directory handoff-sdc RESULTS=$(RESULTS) VIEWS=$(VIEWS)
	ls -l $(VIEWS)

# Read-back of the views on a scratch top: ports, SDC and every interface group's port timing, the
# latter against the same checks on the layout in $(RESULTS)
VIEWS_CHECK := build/views_check

views-check:
	mkdir -p $(VIEWS_CHECK)
	lefs="$$($(VIEWS_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"; \
	bare_path="$$(tr ':' '\n' <<< "$$PATH" | grep -v '^/opt/signoff' | paste -sd:)"; \
	status=0; \
	for run in ss:func ff:func ss:shift ff:shift; do \
		corner=$${run%:*}; mode=$${run#*:}; \
		case $$corner in \
			ss) libs="$$($(VIEWS_ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" ;; \
			ff) libs="$$($(VIEWS_ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" ;; \
		esac; \
		flat=$(VIEWS_CHECK)/$${corner}_$${mode}_flat; \
		rm -f $$flat.tsv; \
		CHECK_RESULTS=$(RESULTS) CHECK_MODE=$$mode CHECK_LIBS="$$libs" CHECK_FLAT=$$flat.tsv \
		openroad -no_init -exit -threads 4 scripts/views/flat_ports.tcl > $$flat.log 2>&1 \
			|| { tail -n 20 $$flat.log; status=1; }; \
		env -u TCLLIBPATH PATH="$$bare_path" \
		VIEWS=$(VIEWS) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_LEFS="$$lefs" CHECK_LIBS="$$libs" \
		CHECK_FLAT=$$flat.tsv \
		$$(command -v openroad) -no_init -exit -threads 4 scripts/views/check_views.tcl > $(VIEWS_CHECK)/$${corner}_$$mode.log 2>&1 \
			|| status=1; \
		grep -h "^compare\|^NOTE\|^FAIL\|^VIEWS CHECK" $(VIEWS_CHECK)/$${corner}_$$mode.log \
			|| { echo "VIEWS CHECK $$run did not finish, see $(VIEWS_CHECK)/$${corner}_$$mode.log"; status=1; }; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory handoff-sdc-check RESULTS=$(RESULTS) VIEWS=$(VIEWS) \
		HANDOFF_CHECK=$(VIEWS_CHECK)/handoff
