UNIT_BUILD = build/units
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: units

# every unit bench in Verilator, from the project's root so that the benches find tests/cases
units:
	@mkdir -p $(UNIT_BUILD); fail=0; for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_BUILD)/$$bench.log; \
	  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 -j $(THREADS) --top-module $$bench \
	      -Mdir $(UNIT_BUILD)/$$bench tb/unit/$$bench.sv $(wildcard rtl/*.v) $(wildcard sim/*.v) -v $(UNIT_CELLS) \
	      > $$log 2>&1 && $(UNIT_BUILD)/$$bench/V$$bench >> $$log 2>&1 \
	      && grep -qE '^BENCH PASS|^[0-9]+ passed, 0 failed' $$log && ! grep -qE 'BENCH FAIL|^[0-9]+ passed, [1-9]' $$log; \
	  then echo "pass $$bench"; else echo "FAIL $$bench ($$log)"; fail=1; fi; \
	done; exit $$fail
