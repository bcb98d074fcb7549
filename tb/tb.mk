# Testbench of mirissa_oqu: make -f tb/tb.mk bench (Verilator) or bench-iverilog (Icarus, four-state)

TB_BUILD ?= build/tb
TB_RTL = $(sort $(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv) tb/cells/ICGx1_ASAP7_75t_L.sv
TB_TOP = tb/mirissa_oqu_tb.sv
TB_RUNS = test=workload test=hazard test=tile test=queries test=ahb test=planes \
          test=reset_clk test=reset_hclk test=random,seed=1 test=random,seed=2 test=random,seed=3
# ITEM_COUNT and STALL_COUNT past bit 20 take two million cycles, about 40 s, so this run stays out of CI
TB_LONG_RUNS = test=long
TB_PERIOD_NS ?= 0.943
TB_THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: bench bench-long bench-build bench-iverilog bench-cases

bench-cases:
	python3 tests/gen_cases.py

bench-build: $(TB_BUILD)/verilator/Vmirissa_oqu_tb

$(TB_BUILD)/verilator/Vmirissa_oqu_tb: $(TB_RTL) $(TB_TOP)
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mirissa_oqu_tb \
		-j $(TB_THREADS) --Mdir $(TB_BUILD)/verilator -o Vmirissa_oqu_tb $(TB_RTL) $(TB_TOP) > $(TB_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(TB_BUILD)/verilator.log; false)

# every run from the project's root, each with its own log; the summary fails on any run without BENCH PASS
define tb_runs
	@mkdir -p $(TB_BUILD)/logs
	@status=0; for run in $(1); do \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
		log=$(TB_BUILD)/logs/$$(echo $$run | tr '=,' '_-').log; \
		start=$$(date +%s.%N); \
		$(TB_BUILD)/verilator/Vmirissa_oqu_tb $$args > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v -E "^(- |FIGURE |.*: .finish called)" $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
		printf "%-22s %s %6.1f s  %s\n" "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		if [ $$verdict = FAIL ]; then grep -m 3 '^ERROR' $$log | sed 's/^/    /'; fi; \
	done; exit $$status
endef

bench: bench-build
	$(call tb_runs,$(TB_RUNS))

bench-long: bench-build
	$(call tb_runs,$(TB_LONG_RUNS))

$(TB_BUILD)/iverilog/mirissa_oqu_tb.vvp: $(TB_RTL) $(TB_TOP)
	@mkdir -p $(TB_BUILD)/iverilog
	iverilog -g2012 -gsupported-assertions -s mirissa_oqu_tb -o $@ $(TB_RTL) $(TB_TOP)

bench-iverilog: $(TB_BUILD)/iverilog/mirissa_oqu_tb.vvp
	@mkdir -p $(TB_BUILD)/logs
	@status=0; for run in $(TB_RUNS); do \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
		log=$(TB_BUILD)/logs/iverilog_$$(echo $$run | tr '=,' '_-').log; \
		vvp -n $< $$args > $$log 2>&1; \
		if [ "$$(grep -v -E "^(- |FIGURE |.*: .finish called)" $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
		printf "%-22s %s  %s\n" "$$run" $$verdict "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		if [ $$verdict = FAIL ]; then grep -m 3 '^ERROR' $$log | sed 's/^/    /'; fi; \
	done; exit $$status
