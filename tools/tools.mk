THREADS ?= 8

# slow-corner cell libraries, with the register file macros last
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
# slvt is offered because placement without it missed the clock by several times more, and it stays near a
# tenth of the cells since synthesis takes the leakiest flavour only on late paths
SYNTH_VT ?= RVT LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib \
    $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# the constraints that synthesis reads: the 1.0625 GHz grade by default
SYNTH_SDC ?= constraints/func.sdc

SYNTH_RTL = $(sort $(wildcard rtl/*.v))
NMA_BUILD ?= build/nma
SYNTH_DIR = $(NMA_BUILD)/synth

# usage: $(SYNTH_RUN) TOP OUTPUT_DIR SDC FILES
SYNTH_RUN = THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl

# usage: cd JOB_DIR && $(EQUIV_RUN) job.yaml
EQUIV_RUN = eqcheck --config

.PHONY: synth equiv

synth: $(SYNTH_DIR)/nma.v

$(SYNTH_DIR)/nma.v: $(SYNTH_RTL) $(SYNTH_SDC) constraints/func.sdc tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) nma $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

NETLIST ?= $(SYNTH_DIR)/nma.v
EQUIV_DIR = $(NMA_BUILD)/equiv/$(basename $(notdir $(NETLIST)))

equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	tclsh tools/equiv/job.tcl nma $(NETLIST) $$(realpath $(EQUIV_DIR)) $(SYNTH_DIR)/stages $(THREADS) $(SYNTH_RTL) -- $(SYNTH_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
