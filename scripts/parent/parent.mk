# Flat timing of the final unit inside a parent stand-in: make parent-timing [PARENT_BUILD=folder]

PARENT_BUILD ?= build/parent
PARENT_RESULTS ?= build/flow/results/asap7/mirissa_oqu/eco
PARENT_MARGIN ?= $(OQU_ECO_HOLD_MARGIN)
PARENT_ORFS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow

.PHONY: parent-timing

# Three contexts: the unit alone as sign-off times it, the parent with a BUFx12 leaf and 40 ps
# at the trunk, and the parent with a BUFx4 leaf and 60 ps.
parent-timing:
	rm -rf $(PARENT_BUILD) && mkdir -p $(PARENT_BUILD)
	python3 scripts/parent/stitch_spef.py $(PARENT_RESULTS)/6_final.spef $(PARENT_BUILD)/parent.spef
	status=0; \
	for corner in ss ff; do \
		case $$corner in \
			ss) libs="$$($(PARENT_ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" ;; \
			ff) libs="$$($(PARENT_ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" ;; \
		esac; \
		for mode in func shift; do \
			pids=; \
			for run in alone:alone:0: parent:parent:40: weak:parent:60:BUFx4_ASAP7_75t_L; do \
				IFS=: read tag context slew leaf <<< "$$run"; \
				env $${leaf:+PARENT_LEAF_CELL=$$leaf} PARENT_CONTEXT=$$context PARENT_MODE=$$mode \
					PARENT_CORNER=$$corner PARENT_LIBS="$$libs" PARENT_RESULTS=$(PARENT_RESULTS) \
					PARENT_SPEF=$(PARENT_BUILD)/parent.spef PARENT_CLOCK_SLEW=$$slew \
					PARENT_OUT=$(PARENT_BUILD)/$${tag}_$${mode}_$${corner}.tsv \
					sta -no_init -no_splash -exit -threads 4 scripts/parent/parent_timing.tcl \
					> $(PARENT_BUILD)/$${tag}_$${mode}_$${corner}.log 2>&1 & pids="$$pids $$!"; \
			done; \
			for pid in $$pids; do wait $$pid || status=1; done; \
		done; \
	done; \
	for log in $(PARENT_BUILD)/*.log; do \
		if grep -v "^Warning 1010" $$log | grep -q "Warning\|Error"; then \
			echo "$$log:"; grep -v "^Warning 1010" $$log | grep -m 5 "Warning\|Error"; status=1; \
		fi; \
	done; \
	python3 scripts/parent/compare.py $(PARENT_BUILD) --margin $(PARENT_MARGIN) | tee $(PARENT_BUILD)/compare.txt; \
	exit $$(( status || $${PIPESTATUS[0]} ))
