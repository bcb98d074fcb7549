# Four-state reset check in Icarus: make -f scripts/xcheck/xcheck.mk xcheck [NETLIST=path] [XCHECK_BREAK=1]

SHELL := /bin/bash
export TMPDIR ?= /tmp

FLOW_HOME ?= /opt/orfs/flow
XCHECK_BUILD ?= build/xcheck
XCHECK_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RTL = $(sort $(wildcard rtl/*.sv))
XCHECK_MACROS = $(wildcard rtl/models/*.sv)
XCHECK_ARGS ?=
NETLIST ?=
XCHECK_BREAK ?=
# Identifier that the ID register must read (revision 2: 4F510002)
XCHECK_ID ?= 4F510001

ifeq ($(NETLIST),)
XCHECK_RUN = rtl
else
XCHECK_RUN = $(basename $(notdir $(NETLIST)))
endif
ifneq ($(XCHECK_BREAK),)
XCHECK_RUN := $(XCHECK_RUN)_broken
endif
XCHECK_DIR = $(XCHECK_BUILD)/$(XCHECK_RUN)

.PHONY: xcheck

# XCHECK_BREAK=1 takes the reset of ts_st_last out of a copy of the RTL, which must fail.
xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)/rtl
	@if [ -z "$(NETLIST)" ]; then \
		cp $(XCHECK_RTL) $(XCHECK_DIR)/rtl/; \
		if [ -n "$(XCHECK_BREAK)" ]; then \
			sed -i "s|^\( *\)ts_st_last <= 1'b0;|\1// reset taken out for the failing run|" $(XCHECK_DIR)/rtl/oqu_tile_port.sv; \
			if cmp -s rtl/oqu_tile_port.sv $(XCHECK_DIR)/rtl/oqu_tile_port.sv; then \
				echo "the ts_st_last reset patch no longer applies"; echo "XCHECK FAIL"; exit 1; \
			fi; \
		fi; \
		echo $(XCHECK_DIR)/rtl/*.sv $(XCHECK_MACROS) tb/cells/ICGx1_ASAP7_75t_L.sv > $(XCHECK_DIR)/sources; \
	else \
		if [ -n "$(XCHECK_BREAK)" ]; then \
			echo "XCHECK_BREAK patches the RTL, use XCHECK_ARGS=+rst_n_unknown on a netlist"; echo "XCHECK FAIL"; exit 1; \
		fi; \
		if [ ! -f "$(NETLIST)" ]; then \
			echo "no netlist at $(NETLIST)"; echo "XCHECK FAIL"; exit 1; \
		fi; \
		python3 scripts/xcheck/kit_cells.py --models $(XCHECK_CELL_MODELS) $(XCHECK_DIR)/cells.v $(NETLIST) \
			|| { echo "XCHECK FAIL"; exit 1; }; \
		echo $(XCHECK_DIR)/cells.v $(XCHECK_MACROS) $(NETLIST) > $(XCHECK_DIR)/sources; \
	fi
	@iverilog -g2012 -gsupported-assertions -s xcheck_tb -o $(XCHECK_DIR)/xcheck.vvp \
		scripts/xcheck/xcheck_tb.sv $$(cat $(XCHECK_DIR)/sources) > $(XCHECK_DIR)/compile.log 2>&1 \
		|| { tail -20 $(XCHECK_DIR)/compile.log; echo "XCHECK FAIL"; exit 1; }
	@echo "xcheck on $(if $(NETLIST),$(NETLIST),the RTL)$(if $(XCHECK_BREAK), with the ts_st_last reset taken out)"
	@vvp -n $(XCHECK_DIR)/xcheck.vvp +xcheck_id=$(XCHECK_ID) $(XCHECK_ARGS) > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
		grep -v -E '\$$finish called' $(XCHECK_DIR)/run.log | grep -v -E '^XCHECK (PASS|FAIL)$$'; \
		if [ $$status -eq 0 ] && [ "$$(grep -v -E '\$$finish called' $(XCHECK_DIR)/run.log | tail -n 1)" = "XCHECK PASS" ]; then \
			echo "XCHECK PASS"; \
		else \
			echo "XCHECK FAIL"; exit 1; \
		fi
