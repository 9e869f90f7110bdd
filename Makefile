THREADS ?= 8
NMA_THREADS ?= $(THREADS)
export THREADS
SIGNOFF_CONFIG = signoff/nma.toml

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include flow/handoff.mk
include protocol/model.mk
include tools/check.mk
include tools/sim.mk

.PHONY: ci early signoff

# what every landing runs
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/ci/function
	$(MAKE) place
	$(MAKE) check-floorplan rf-distance vt-share
	$(MAKE) equiv NETLIST=$(NMA_BUILD)/2_place.v
	$(MAKE) early

early: $(NMA_BUILD)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(NMA_BUILD)/2_place.def --out build/ci/early
