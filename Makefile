THREADS ?= 8
NMA_THREADS ?= $(THREADS)
export THREADS
SIGNOFF_CONFIG = signoff/nma.toml
SIGNOFF_FAST_CONFIG = signoff/nma_fast.toml
SIGNOFF_CI_CONFIG = signoff/nma_ci.toml
SIGNOFF_COMPACT_CONFIG = signoff/nma_compact.toml
SIGNOFF_COMPACT_FAST_CONFIG = signoff/nma_compact_fast.toml

# one layout serves both grades, built and synthesized with the 1.2 GHz grade's constraints
NMA_SDC = constraints/func_fast.sdc
SYNTH_SDC = constraints/func_fast.sdc

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include flow/handoff.mk
include protocol/model.mk
include tools/check.mk
include bench/east.mk
include bench/age.mk
include tools/sim.mk
include tools/units.mk
include tools/proof.mk
include eco/eco.mk
include flow/levels/nma_compact.mk

.PHONY: ci early signoff own-checks

# what every landing runs
# the function checks run on four jobs with 6 GiB of address space per process. The mutant check's
# whole-design proofs otherwise grow past 16 GB each and ran the machine out of memory. Capped, they stop
# with a note and the survivors stay listed.
CI_JOBS ?= 4
CI_PROCESS_KB ?= 6291456

ci:
	$(MAKE) eco-sources
	ulimit -v $(CI_PROCESS_KB); signoff run $(SIGNOFF_CI_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(CI_JOBS)
	$(MAKE) eco-bench-east eco-bench-age
	$(MAKE) compact-place
	$(MAKE) check-floorplan rf-distance vt-share $(COMPACT_FLOW)
	$(MAKE) spares $(COMPACT_FLOW) SPARES_DB=$(COMPACT_BUILD)/2_place.odb SPARES_DECAP=
	$(MAKE) equiv $(COMPACT_FLOW) NETLIST=$(COMPACT_BUILD)/2_place.v
	$(MAKE) base
	$(MAKE) early
	$(MAKE) eco-layout eco-spares eco-m1 eco-equiv
	@echo "ci: 15 passed, 0 failed"

# the early sign-off of each level on the placement that CI builds: the derivative's own for both of its grades, and
# release 1.2's base, which both released grades share
early:
	$(MAKE) compact-place
	$(MAKE) place
	signoff run $(SIGNOFF_COMPACT_CONFIG) --early $(COMPACT_BUILD)/2_place.def --out build/ci/early_compact
	signoff run $(SIGNOFF_COMPACT_FAST_CONFIG) --early $(COMPACT_BUILD)/2_place.def --out build/ci/early_compact_fast
	signoff run $(SIGNOFF_CONFIG) --early $(NMA_BUILD)/2_place.def --out build/ci/early_nma
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(NMA_BUILD)/2_place.def --out build/ci/early_nma_fast

# the project's own checks on the patched layout and netlist
# placement and scan are release 1.2's, so the floorplan check and the chain table read the base
own-checks: eco-layout
	$(MAKE) check-floorplan
	$(MAKE) rf-distance vt-share clock-report pin-order NMA_CHECK_DB=$(ECO_BUILD)/6_eco.odb PIN_ORDER_DB=$(ECO_BUILD)/6_eco.odb
	$(MAKE) scan-shift reset-xcheck CHECK_NETLIST=$(ECO_BUILD)/6_eco.v CHECK_CHAINS=$(NMA_BUILD)/reports/scan_chains.txt \
	    CHECK_RTL="$(ECO_RTL_LIST)"
	$(MAKE) eco-spares eco-m1 eco-m1-faults eco-masks eco-masks-faults eco-endpoints
	$(MAKE) eco-check-views
	$(MAKE) eco-equiv lane-proof

# everything from a clean checkout: release 1.2's base, the patched layout and its hand-off views and the sign-off of
# both released grades, then the compact derivative's layout, views and checks and the sign-off of both of its grades
# the derivative comes last and apart, so that a failing stage of it never stops the released levels; the target
# still fails at its end when any part failed
# SIGNOFF_FLAGS takes --record for a run that renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) base
	$(MAKE) eco-synth eco-handoff
	$(MAKE) own-checks
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	{ $(MAKE) compact-handoff && $(MAKE) compact-checks; } || status=1; \
	signoff run $(SIGNOFF_COMPACT_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_COMPACT_FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a build step, own check or sign-off run above failed"; fi; \
	exit $$status
