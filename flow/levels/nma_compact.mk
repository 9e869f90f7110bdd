# the compact derivative: release 1.3's sources, synthesized and laid out with the 1.2 GHz grade's constraints, so that one
# layout serves both grades
COMPACT_BUILD = build/nma_compact
COMPACT_SETTINGS = flow/levels/nma_compact.tcl
COMPACT_SPARES_USED = flow/levels/nma_compact_spares_used.txt
COMPACT_VIEWS = views/nma_compact
COMPACT_FLOW = NMA_BUILD=$(COMPACT_BUILD) NMA_NETLIST=$(COMPACT_BUILD)/synth/nma.v NMA_SETTINGS=$(COMPACT_SETTINGS) \
    NMA_SDC=constraints/func_fast.sdc SYNTH_RTL="$(ECO_RTL_LIST)" NMA_POWER_TOML=signoff/power_compact.toml \
    SPARES_USED=$(COMPACT_SPARES_USED) PICTURE_SPARES_USED=$(COMPACT_SPARES_USED) PICTURE_ECO_NETS= \
    PICTURE=runs/nma_compact.png CHECK_BUILD=$(COMPACT_BUILD)/dft SPARE_TRIALS="$(COMPACT_SPARE_TRIALS)"
# one-gate fix trials with the spares of each class's own threshold voltage
COMPACT_SPARE_TRIALS = SL:u_exec.lane* SL:u_exec.u_opsel* SL:u_exec.u_rf* SL:u_olt.* R:u_rsp.* SL:u_dec.* SL:u_park.*
COMPACT_HANDOFF = $(COMPACT_FLOW) VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_DIE="149.904 140.400" VIEWS_GRADES="nma:941 nma_fast:833" \
    GRADES="nma nma_fast"

# flow stages and reports, run with the derivative's settings
COMPACT_STAGES = floorplan place cts route eco final gds power-sources layout-picture congestion-picture path-classes \
    spare-trial hold-buffers
.PHONY: $(addprefix compact-,$(COMPACT_STAGES))

$(addprefix compact-,$(COMPACT_STAGES)): eco-sources
	$(MAKE) $(@:compact-%=%) $(COMPACT_FLOW)

# hand-off views in the derivative's own folder
.PHONY: compact-handoff compact-views compact-check-views

compact-handoff: compact-gds
	$(MAKE) handoff $(COMPACT_HANDOFF)

compact-views: compact-gds
	$(MAKE) views $(COMPACT_HANDOFF)

compact-check-views:
	$(MAKE) check-views $(COMPACT_HANDOFF)

# the project's own checks on the derivative's final layout and netlist
.PHONY: compact-checks

compact-checks: compact-gds
	$(MAKE) check-floorplan $(COMPACT_FLOW)
	$(MAKE) check-floorplan $(COMPACT_FLOW) NMA_CHECK_DB=$(COMPACT_BUILD)/5_final.odb NMA_CHECK_STAGE=routed
	$(MAKE) rf-distance vt-share clock-report pin-order $(COMPACT_FLOW) NMA_CHECK_DB=$(COMPACT_BUILD)/5_final.odb \
	    PIN_ORDER_DB=$(COMPACT_BUILD)/5_final.odb
	$(MAKE) scan-shift reset-xcheck $(COMPACT_FLOW) CHECK_NETLIST=$(COMPACT_BUILD)/5_final.v \
	    CHECK_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.txt CHECK_RTL="$(ECO_RTL_LIST)"
	$(MAKE) spares $(COMPACT_FLOW)
	$(MAKE) compact-check-views
	$(MAKE) compact-abstract-compare ABSTRACT_CANDIDATE=$(COMPACT_BUILD)/handoff/nma.lef
	$(MAKE) equiv $(COMPACT_FLOW) NETLIST=$(COMPACT_BUILD)/5_final.v

# pin shapes and outline of the abstract against release 1.4's
ABSTRACT_TAG = v1.4
ABSTRACT_REPORTS = $(COMPACT_BUILD)/reports
ABSTRACT_REFERENCE = $(ABSTRACT_REPORTS)/nma_$(ABSTRACT_TAG).lef
ABSTRACT_CANDIDATE ?= $(COMPACT_VIEWS)/nma.lef
ABSTRACT_FAULTS = $(ABSTRACT_REPORTS)/abstract_faults
.PHONY: compact-abstract-reference compact-abstract-compare compact-abstract-compare-faults

compact-abstract-reference:
	@mkdir -p $(ABSTRACT_REPORTS)
	@git rev-parse -q --verify "refs/tags/$(ABSTRACT_TAG)" > /dev/null \
	    || { echo "compact-abstract-compare: tag $(ABSTRACT_TAG) is missing, so there is no reference abstract"; exit 1; }
	git show $(ABSTRACT_TAG):$(COMPACT_VIEWS)/nma.lef > $(ABSTRACT_REFERENCE).part
	mv $(ABSTRACT_REFERENCE).part $(ABSTRACT_REFERENCE)

compact-abstract-compare: compact-abstract-reference
	@python3 scripts/compare_abstract.py --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_CANDIDATE) \
	    > $(ABSTRACT_REPORTS)/compare_abstract.txt; status=$$?; cat $(ABSTRACT_REPORTS)/compare_abstract.txt; exit $$status

# each bad copy must fail the comparison
compact-abstract-compare-faults: compact-abstract-reference
	rm -rf $(ABSTRACT_FAULTS)
	mkdir -p $(ABSTRACT_FAULTS)
	sed '/PIN mrq_addr\[0\]$$/,/END mrq_addr\[0\]$$/s/73.776 149.904 73.8 ;/73.824 149.904 73.848 ;/' \
	    $(ABSTRACT_REFERENCE) > $(ABSTRACT_FAULTS)/pin_moved.lef
	sed '/PIN clk$$/,/END clk$$/s/LAYER M5 ;/LAYER M3 ;/' $(ABSTRACT_REFERENCE) > $(ABSTRACT_FAULTS)/layer_changed.lef
	sed '/PIN mrq_addr\[0\]$$/,/END mrq_addr\[0\]$$/d' $(ABSTRACT_REFERENCE) > $(ABSTRACT_FAULTS)/pin_removed.lef
	sed 's/SIZE 149.904 BY 140.4 ;/SIZE 149.904 BY 140.448 ;/' $(ABSTRACT_REFERENCE) > $(ABSTRACT_FAULTS)/size_changed.lef
	head -n 5000 $(ABSTRACT_REFERENCE) > $(ABSTRACT_FAULTS)/truncated.lef
	@for fault in pin_moved layer_changed pin_removed size_changed truncated; do \
	    python3 scripts/compare_abstract.py --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_FAULTS)/$$fault.lef \
	        > $(ABSTRACT_FAULTS)/$$fault.txt && { echo "$$fault: passed, expected to fail"; failed=1; }; \
	    echo "$$fault: $$(tail -n 1 $(ABSTRACT_FAULTS)/$$fault.txt)"; \
	done; exit $${failed:-0}
