CHECK_NETLIST ?= build/nma/5_final.v
CHECK_CHAINS ?= $(dir $(CHECK_NETLIST))reports/scan_chains.txt
CHECK_RTL ?= $(sort $(wildcard rtl/*.v))
CHECK_BUILD ?= build/dft
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900

FLOW_HOME ?= /opt/orfs/flow
CELL_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES = $(sort $(wildcard $(CELL_VERILOG)/asap7sc7p5t_*.v)) $(CELL_VERILOG)/empty.v
SEQ_CELLS = $(filter $(CELL_VERILOG)/asap7sc7p5t_SEQ_%,$(CELL_FILES))
MACRO_MODELS = sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v

# the kit models only its rvt cells, so the lvt and slvt names are copied from them at run time
CELL_COPIES = $(foreach vt,L SL,$(patsubst $(CELL_VERILOG)/%.v,$(CHECK_BUILD)/cells/%_$(vt).v,$(CELL_FILES)))

$(CHECK_BUILD)/cells/%_L.v: $(CELL_VERILOG)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_BUILD)/cells/%_SL.v: $(CELL_VERILOG)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

SIM_CHECK = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS)
SIM_NETLIST = -nospecify $(CHECK_NETLIST) $(MACRO_MODELS) $(addprefix -v ,$(CELL_FILES) $(CELL_COPIES))

# runs a bench, keeps its log and shows its result lines; fails without the pass line
# usage: $(call check_run,LOG,RESULT_PATTERN,PASS_LINE,ARGUMENTS)
define check_run
	@mkdir -p $(dir $(1))
	@$(SIM_CHECK) $(4) > $(1) 2>&1; status=$$?; \
	    grep -E '$(2)' $(1); \
	    if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1); then \
	        grep -qE '$(2)' $(1) || tail -n 20 $(1); \
	        echo "exit status $$status, log in $(1)"; exit 1; \
	    fi
endef

.PHONY: scan-shift reset-xcheck cell-models

cell-models: $(CELL_COPIES)
	@test -f $(CELL_VERILOG)/empty.v -a -n "$(SEQ_CELLS)" \
	    || { echo "no cell models in $(CELL_VERILOG)"; exit 1; }

scan-shift: cell-models
	@test -f $(CHECK_NETLIST) || { echo "scan shift: fail, no netlist $(CHECK_NETLIST)"; exit 1; }
	@test -f $(CHECK_CHAINS) || { echo "scan shift: fail, no chain table $(CHECK_CHAINS)"; exit 1; }
	@echo "scan shift of $(CHECK_NETLIST)"
	$(call check_run,$(CHECK_BUILD)/scan_shift.log,^(chain [0-9]|scan shift:),scan shift: pass,\
	    --top scan_shift_tb scripts/scan_shift.sv $(SIM_NETLIST) \
	    +chains=$(CHECK_CHAINS) +scan_flops=$$(grep -E '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' $(CHECK_NETLIST) | grep -vc ' spare_'))

reset-xcheck: cell-models
	@echo "reset xcheck of the rtl"
	$(call check_run,$(CHECK_BUILD)/reset_xcheck_rtl.log,^([a-z_]+: |reset xcheck:),reset xcheck: pass,\
	    --top reset_xcheck_tb scripts/reset_xcheck.sv $(CHECK_RTL) $(MACRO_MODELS) \
	    -v $(SEQ_CELLS))
	@test -f $(CHECK_NETLIST) || { echo "reset xcheck: fail, no netlist $(CHECK_NETLIST)"; exit 1; }
	@echo "reset xcheck of $(CHECK_NETLIST)"
	$(call check_run,$(CHECK_BUILD)/reset_xcheck_netlist.log,^([a-z_]+: |reset xcheck:),reset xcheck: pass,\
	    --top reset_xcheck_tb scripts/reset_xcheck.sv $(SIM_NETLIST))
