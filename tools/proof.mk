LANE_PROOF_DIR = build/laneproof
LANE_PROOF_THREADS = 4
LANE_PROOF_RTL = rtl/nma_lane.v rtl/nma_icg.v
LANE_PROOF_NETLIST = $(LANE_PROOF_DIR)/original/nma_lane.v

# lane 3, where the surviving mutant sits, is the high lane of its pair
LANE_PROOF_PARAMETER = HIGH=1

# the execute stage decodes every operation flag from one code, so op_max is never high with an operation that computes
LANE_DECODED_MAX_LOW = op_max 0
LANE_DECODED_MAX_HIGH = op_max 1 op_add 0 op_and 0 op_or 0 op_xor 0 op_write 0

.PHONY: lane-proof lane-proof-flip lane-proof-decoded

$(LANE_PROOF_NETLIST): $(LANE_PROOF_RTL) $(SYNTH_SDC) constraints/func.sdc tools/synth.tcl tools/proof/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	THREADS=$(LANE_PROOF_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/proof/synth.tcl $(LANE_PROOF_PARAMETER) nma_lane $(@D) $(SYNTH_SDC) $(LANE_PROOF_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# usage: $(call lane_proof,LABEL,CASE,JOB,CONSTANTS,EXPECTED)
# the case patches a copy of rtl/ in JOB, and the check runs in JOB/check with its inputs in JOB/check/in
define lane_proof
rm -rf $(LANE_PROOF_DIR)/$3
mkdir -p $(LANE_PROOF_DIR)/$3
cp -r rtl $(LANE_PROOF_DIR)/$3/
patch -s -p1 -d $(LANE_PROOF_DIR)/$3 < tests/cases/$2.patch
SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/proof/job.tcl nma_lane $(LANE_PROOF_PARAMETER) $$(realpath $(LANE_PROOF_DIR)/$3)/check $(LANE_PROOF_NETLIST) $(LANE_PROOF_DIR)/original/stages $(LANE_PROOF_THREADS) "$4" $(addprefix $(LANE_PROOF_DIR)/$3/,$(LANE_PROOF_RTL)) > $(LANE_PROOF_DIR)/$3/job.log 2>&1 || { tail -20 $(LANE_PROOF_DIR)/$3/job.log; exit 1; }
cd $$(realpath $(LANE_PROOF_DIR)/$3/check) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }
tclsh tools/proof/verdict.tcl $1 $5 $(LANE_PROOF_DIR)/$3/check
endef

# the mutant at the lane's ports, after the bad input has been seen to differ
# with free inputs it differs, but only where op_max is high with an operation that computes; with the
# operation inputs held as the decode drives them it must be equal in both cases
lane-proof: lane-proof-flip lane-proof-decoded $(LANE_PROOF_NETLIST)
	$(call lane_proof,lane-proof,lane_max_equal,max_equal,,differs)
	@echo "lane-proof: PASS, the mutant differs only on operation inputs that the decode never drives"

lane-proof-flip: $(LANE_PROOF_NETLIST)
	$(call lane_proof,lane-proof-flip,lane_max_flip,max_flip,,differs)

# the same with the lane's operation inputs held as the decode drives them, in two cases that cover op_max
lane-proof-decoded: $(LANE_PROOF_NETLIST)
	$(call lane_proof,lane-proof-decoded,lane_max_flip,decoded_flip,$(LANE_DECODED_MAX_HIGH),differs)
	$(call lane_proof,lane-proof-decoded,lane_max_equal,decoded_max_high,$(LANE_DECODED_MAX_HIGH),equivalent)
	$(call lane_proof,lane-proof-decoded,lane_max_equal,decoded_max_low,$(LANE_DECODED_MAX_LOW),equivalent)
