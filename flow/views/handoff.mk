# Hand-off SDC of mirissa_oqu for a core, and its read-back against the flow's constraints

SHELL := /bin/bash
RESULTS ?= build/flow/results/asap7/mirissa_oqu/eco
VIEWS ?= build/views
HANDOFF_CHECK ?= $(VIEWS)/handoff_check
HANDOFF_MODES := func shift
HANDOFF_ORFS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow
HANDOFF_LIBS = case $$corner in \
		ss) libs="$$($(HANDOFF_ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" ;; \
		ff) libs="$$($(HANDOFF_ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" ;; \
	esac; \
	[ -n "$$libs" ] || { echo "no Liberty files for $$corner"; exit 1; }

.PHONY: handoff-sdc handoff-sdc-check

# One session per mode and corner records the constraints, two at a time, then each mode is joined.
handoff-sdc:
	@for file in 6_final.odb 6_final.spef; do \
		[ -f $(RESULTS)/$$file ] || { echo "$(RESULTS)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(VIEWS)
	for mode in $(HANDOFF_MODES); do \
		for corner in ss ff; do \
			$(HANDOFF_LIBS); \
			HANDOFF_RESULTS=$(RESULTS) HANDOFF_OUT=$(VIEWS) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			HANDOFF_LIBS="$$libs" openroad -no_init -exit -threads 4 flow/views/write_handoff_sdc.tcl \
				> $(VIEWS)/handoff_$${mode}_$$corner.log 2>&1 & \
		done; \
		status=0; \
		wait -n || status=1; \
		wait -n || status=1; \
		for corner in ss ff; do \
			grep -h "^Mean register arrival\|^Reference register" $(VIEWS)/handoff_$${mode}_$$corner.log; \
		done; \
		[ $$status -eq 0 ] || { tail -n 20 $(VIEWS)/handoff_$${mode}_*.log; exit 1; }; \
		HANDOFF_OUT=$(VIEWS) HANDOFF_MODE=$$mode tclsh flow/views/write_handoff_sdc.tcl || exit 1; \
	done

# Each mode and corner is timed twice, two sessions at a time: from the hand-off SDC on the final
# netlist with the sign-off installation off the path, and from the flow's constraints with the clock
# ports undriven, as the timing models are written (flow/views/views.sdc).
handoff-sdc-check:
	mkdir -p $(HANDOFF_CHECK)
	lefs="$$($(HANDOFF_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"; \
	bare_path="$$(tr ':' '\n' <<< "$$PATH" | grep -v '^/opt/signoff' | paste -sd:)"; \
	status=0; \
	for mode in $(HANDOFF_MODES); do \
		for corner in ss ff; do \
			$(HANDOFF_LIBS); \
			run=$(HANDOFF_CHECK)/$${mode}_$$corner; \
			rm -f $$run.flow.tsv $$run.handoff.tsv; \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_READING=flow CHECK_RESULTS=$(RESULTS) \
			CHECK_LIBS="$$libs" CHECK_TABLE=$$run.flow.tsv \
			openroad -no_init -exit -threads 4 scripts/views/handoff_timing.tcl > $$run.flow.log 2>&1 & \
			env -u TCLLIBPATH PATH="$$bare_path" CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_READING=handoff \
			CHECK_RESULTS=$(RESULTS) CHECK_SDC=$(VIEWS)/mirissa_oqu_$$mode.sdc CHECK_LEFS="$$lefs" \
			CHECK_LIBS="$$libs" CHECK_TABLE=$$run.handoff.tsv \
			$$(command -v openroad) -no_init -exit -threads 4 scripts/views/handoff_timing.tcl \
				> $$run.handoff.log 2>&1 & \
			wait -n || status=1; \
			wait -n || status=1; \
			grep -h "^FAIL" $$run.flow.log $$run.handoff.log; \
			tclsh scripts/views/handoff_compare.tcl $$run.flow.tsv $$run.handoff.tsv > $$run.txt 2>&1 || status=1; \
			cat $$run.txt; \
		done; \
	done; \
	exit $$status
