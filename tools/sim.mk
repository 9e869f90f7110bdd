BENCH_BUILD = build/bench
BENCH_FILES = tb/nma_ref.sv tb/nma_sched.sv tb/nma_tb.sv
BENCH_RTL = $(wildcard rtl/*.v) $(wildcard sim/*.v)
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD_NS = 0.941
BENCH_RUNS = +test=workload +test=ordering +test=bypass +test=ecc +test=decoder +test=fp +test=stalls +test=evict +test=core_reset +test=ring +test=random +test=random,+seed=2
comma := ,
empty :=
space := $(empty) $(empty)
RUN ?=
BENCH_SELECTED = $(if $(RUN),$(subst $(space),$(comma),$(strip $(RUN))),$(BENCH_RUNS))
SIM_RUN = poppy sim $(BENCH_FILES) $(BENCH_RTL) -v $(BENCH_CELLS) --top nma_tb --cache $(BENCH_BUILD)/poppy/cache

.PHONY: bench bench-verilator bench-sim

bench: bench-verilator bench-sim

$(BENCH_BUILD)/verilator/Vnma_tb: $(BENCH_FILES) $(BENCH_RTL)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module nma_tb -Mdir $(BENCH_BUILD)/verilator $(BENCH_FILES) $(BENCH_RTL) -v $(BENCH_CELLS) -j $(THREADS) > $(BENCH_BUILD)/verilator.log 2>&1

bench-verilator: $(BENCH_BUILD)/verilator/Vnma_tb
	@fail=0; for run in $(BENCH_SELECTED); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(BENCH_BUILD)/verilator/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  $< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then echo "pass $$args"; else echo "FAIL $$args ($$log)"; fail=1; fi; \
	done; exit $$fail

bench-sim:
	@mkdir -p $(BENCH_BUILD)/poppy; fail=0; for run in $(BENCH_SELECTED); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(BENCH_BUILD)/poppy/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  timeout 600 $(SIM_RUN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$args"; else echo "FAIL $$args ($$log)"; fail=1; fi; \
	done; exit $$fail

# directed testbench of the fill arrival through the east register, beside the top-level testbench
EAST_RUN = poppy sim $(EAST_FILES) $(EAST_RTL) -v $(BENCH_CELLS) --top $(EAST_TOP) --threads $(EAST_THREADS) --build-threads $(EAST_THREADS) --cache $(EAST_BUILD)/poppy/cache

.PHONY: bench-east

bench-east:
	@mkdir -p $(EAST_BUILD)/poppy; log=$(EAST_BUILD)/poppy/bench_east.log; \
	timeout 1800 $(EAST_RUN) +period_ns=$(BENCH_PERIOD_NS) $(EAST_ARGS) > $$log 2>&1; \
	grep -E '^(PASS|FAIL|BENCH)' $$log; \
	if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass bench-east"; else echo "FAIL bench-east ($$log)"; exit 1; fi

# directed testbench of the open-line table's victim order, beside the top-level testbench
AGE_RUN = poppy sim $(AGE_FILES) $(AGE_RTL) -v $(BENCH_CELLS) --top $(AGE_TOP) --threads $(AGE_THREADS) --build-threads $(AGE_THREADS) --cache $(AGE_BUILD)/poppy/cache

.PHONY: bench-age bench-age-verilator

bench-age:
	@mkdir -p $(AGE_BUILD)/poppy; log=$(AGE_BUILD)/poppy/bench_age.log; \
	timeout 600 $(AGE_RUN) +period_ns=$(BENCH_PERIOD_NS) $(AGE_ARGS) > $$log 2>&1; \
	grep -E '^(PASS|FAIL|BENCH|\[)' $$log | tail -40; \
	if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass bench-age"; else echo "FAIL bench-age ($$log)"; exit 1; fi

$(AGE_BUILD)/verilator/V$(AGE_TOP): $(AGE_FILES) $(AGE_RTL)
	@mkdir -p $(AGE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(AGE_TOP) -Mdir $(AGE_BUILD)/verilator $(AGE_FILES) $(AGE_RTL) -v $(BENCH_CELLS) -j $(AGE_THREADS) > $(AGE_BUILD)/verilator.log 2>&1

bench-age-verilator: $(AGE_BUILD)/verilator/V$(AGE_TOP)
	@log=$(AGE_BUILD)/verilator/bench_age.log; \
	$< +period_ns=$(BENCH_PERIOD_NS) $(AGE_ARGS) > $$log 2>&1; \
	grep -E '^(PASS|FAIL|BENCH|\[)' $$log | tail -40; \
	if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then echo "pass bench-age-verilator"; else echo "FAIL bench-age-verilator ($$log)"; exit 1; fi
