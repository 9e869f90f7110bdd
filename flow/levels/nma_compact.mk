# the compact derivative: release 1.3's sources, synthesized as for the released levels and laid out at 941 ps
COMPACT_BUILD = build/nma_compact
COMPACT_SETTINGS = flow/levels/nma_compact.tcl
COMPACT_SPARES_USED = flow/levels/nma_compact_spares_used.txt
COMPACT_VIEWS = views/nma_compact
COMPACT_FLOW = NMA_BUILD=$(COMPACT_BUILD) NMA_NETLIST=$(COMPACT_BUILD)/synth/nma.v NMA_SETTINGS=$(COMPACT_SETTINGS) \
    NMA_SDC=constraints/func.sdc SYNTH_RTL="$(ECO_RTL_LIST)" NMA_POWER_TOML=signoff/power_compact.toml \
    SPARES_USED=$(COMPACT_SPARES_USED) PICTURE_SPARES_USED=$(COMPACT_SPARES_USED) PICTURE_ECO_NETS= \
    PICTURE=runs/nma_compact.png CHECK_BUILD=$(COMPACT_BUILD)/dft SPARE_TRIALS="$(COMPACT_SPARE_TRIALS)"
# one-gate fix trials with the spares of each class's own threshold voltage
COMPACT_SPARE_TRIALS = SL:u_exec.lane* SL:u_exec.u_opsel* SL:u_exec.u_rf* SL:u_olt.* R:u_rsp.* SL:u_dec.* R:u_park.*
COMPACT_HANDOFF = $(COMPACT_FLOW) VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_DIE="149.904 140.400" VIEWS_GRADES=nma:941 GRADES=nma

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
	$(MAKE) rf-distance vt-share clock-report pin-order $(COMPACT_FLOW) NMA_CHECK_DB=$(COMPACT_BUILD)/5_final.odb \
	    PIN_ORDER_DB=$(COMPACT_BUILD)/5_final.odb
	$(MAKE) scan-shift reset-xcheck $(COMPACT_FLOW) CHECK_NETLIST=$(COMPACT_BUILD)/5_final.v \
	    CHECK_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.txt CHECK_RTL="$(ECO_RTL_LIST)"
	$(MAKE) spares $(COMPACT_FLOW)
	$(MAKE) compact-check-views
	$(MAKE) equiv $(COMPACT_FLOW) NETLIST=$(COMPACT_BUILD)/5_final.v
