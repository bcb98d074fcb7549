# Scan flush in Icarus: make -f scripts/scan/scan.mk scan-flush [NETLIST=path] [SCAN_CHAINS=path] [SCAN_BREAK=length|swap]

SHELL := /bin/bash
export TMPDIR ?= /tmp

FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD ?= build/scan
SCAN_RESULTS ?= build/flow/results/asap7/mirissa_oqu/base
SCAN_DB ?= $(SCAN_RESULTS)/3_3_place_gp.odb
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS = $(wildcard rtl/models/*.sv)
NETLIST ?=
SCAN_BREAK ?=

ifeq ($(NETLIST),)
SCAN_RUN = $(basename $(notdir $(SCAN_DB)))
else
SCAN_RUN = $(basename $(notdir $(NETLIST)))
endif
ifneq ($(SCAN_BREAK),)
SCAN_RUN := $(SCAN_RUN)_$(SCAN_BREAK)
endif
SCAN_DIR = $(SCAN_BUILD)/$(SCAN_RUN)

.PHONY: scan-flush

# Without NETLIST the netlist is written from the placed database, whose chains are stitched.
# SCAN_BREAK=length adds one to chain 5 in a copy of the chain list, SCAN_BREAK=swap swaps
# scan_in[1] and scan_in[2] in a copy of the netlist. Both must fail.
scan-flush:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@if [ -n "$(NETLIST)" ]; then \
		if [ ! -f "$(NETLIST)" ]; then echo "no netlist at $(NETLIST)"; echo "SCAN FAIL"; exit 1; fi; \
		cp $(NETLIST) $(SCAN_DIR)/netlist.v; \
	else \
		if [ ! -f "$(SCAN_DB)" ]; then echo "no database at $(SCAN_DB)"; echo "SCAN FAIL"; exit 1; fi; \
		echo "read_db $(SCAN_DB)" > $(SCAN_DIR)/write_netlist.tcl; \
		echo "write_verilog $(SCAN_DIR)/netlist.v" >> $(SCAN_DIR)/write_netlist.tcl; \
		openroad -no_init -no_splash -threads 4 -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/openroad.log 2>&1 \
			|| { tail -20 $(SCAN_DIR)/openroad.log; echo "SCAN FAIL"; exit 1; }; \
	fi
	@if [ ! -f "$(SCAN_CHAINS)" ]; then echo "no chain list at $(SCAN_CHAINS)"; echo "SCAN FAIL"; exit 1; fi
	@cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt
	@case "$(SCAN_BREAK)" in \
		"") ;; \
		length) awk '$$1 == "chain" && $$2 == 5 { $$4 = $$4 + 1 } { print }' $(SCAN_CHAINS) > $(SCAN_DIR)/scan_chains.txt ;; \
		swap) if [ "$$(grep -c '(scan_in\[[12]\])' $(SCAN_DIR)/netlist.v)" != 2 ]; then \
			echo "the netlist has no single connection of scan_in[1] and scan_in[2] to swap"; echo "SCAN FAIL"; exit 1; fi; \
			sed -i -e 's/(scan_in\[1\])/(scan_swapped)/' -e 's/(scan_in\[2\])/(scan_in[1])/' \
			-e 's/(scan_swapped)/(scan_in[2])/' $(SCAN_DIR)/netlist.v ;; \
		*) echo "SCAN_BREAK is length or swap"; echo "SCAN FAIL"; exit 1 ;; \
	esac
	@if [ "$(SCAN_BREAK)" = length ] && cmp -s $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt; then \
		echo "the chain list copy is unchanged"; echo "SCAN FAIL"; exit 1; \
	fi
	@echo "scan flush on $(if $(NETLIST),$(NETLIST),$(SCAN_DB)) with $(SCAN_CHAINS)$(if $(SCAN_BREAK), broken by $(SCAN_BREAK))"
	@python3 scripts/scan/scan_chains.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.txt $(SCAN_DIR)/expected.hex; \
		echo $$? > $(SCAN_DIR)/trace.status
	@python3 scripts/xcheck/kit_cells.py --models $(SCAN_CELL_MODELS) $(SCAN_DIR)/cells.v $(SCAN_DIR)/netlist.v > /dev/null \
		|| { echo "SCAN FAIL"; exit 1; }
	@iverilog -g2012 -s scan_tb -o $(SCAN_DIR)/scan.vvp scripts/scan/scan_tb.sv $(SCAN_DIR)/cells.v \
		$(SCAN_MACROS) $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/compile.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/compile.log; echo "SCAN FAIL"; exit 1; }
	@vvp -n $(SCAN_DIR)/scan.vvp +expected=$(SCAN_DIR)/expected.hex > $(SCAN_DIR)/run.log 2>&1; status=$$?; \
		grep -v -E '\$$finish called|^SCAN (PASS|FAIL)$$' $(SCAN_DIR)/run.log; \
		if [ $$status -eq 0 ] && [ "$$(cat $(SCAN_DIR)/trace.status)" = 0 ] \
			&& [ "$$(grep -v -E '\$$finish called' $(SCAN_DIR)/run.log | tail -n 1)" = "SCAN PASS" ]; then \
			echo "SCAN PASS"; \
		else \
			echo "SCAN FAIL"; exit 1; \
		fi
