# the compact derivative: release 1.3's sources, synthesized as for the released levels and laid out at 941 ps
COMPACT_BUILD = build/nma_compact
COMPACT_SETTINGS = flow/levels/nma_compact.tcl
COMPACT_FLOW = NMA_BUILD=$(COMPACT_BUILD) NMA_NETLIST=$(COMPACT_BUILD)/synth/nma.v NMA_SETTINGS=$(COMPACT_SETTINGS) \
    NMA_SDC=constraints/func.sdc SYNTH_RTL="$(ECO_RTL_LIST)"

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-final compact-gds

compact-floorplan compact-place compact-cts compact-route compact-final compact-gds: eco-sources
	$(MAKE) $(@:compact-%=%) $(COMPACT_FLOW)
