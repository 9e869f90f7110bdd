NMA_BUILD ?= build/nma
NMA_NETLIST ?= $(NMA_BUILD)/synth/nma.v
# one layout serves both grades, so it is built with the 833 ps constraints, which read func.sdc
NMA_SDC ?= constraints/func_fast.sdc
NMA_SDC_FILES = $(sort $(NMA_SDC) constraints/func.sdc)
NMA_THREADS ?= 8
NMA_VT ?= $(or $(SYNTH_VT),RVT LVT)
FLOW_HOME ?= /opt/orfs/flow

# every floorplan choice of a level, the outline included, is in its settings file
NMA_SETTINGS ?= flow/levels/nma.tcl

export NMA_BUILD NMA_NETLIST NMA_SDC NMA_THREADS NMA_VT FLOW_HOME NMA_SETTINGS

FLOORPLAN_INPUTS = $(NMA_NETLIST) $(NMA_SDC_FILES) $(NMA_SETTINGS) flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/pins.tcl flow/power_grid.tcl
PLACE_INPUTS = $(NMA_BUILD)/1_floorplan.odb $(NMA_SDC_FILES) $(NMA_SETTINGS) flow/place.tcl flow/libraries.tcl \
    flow/scan_stitch.tcl flow/spares.tcl flow/units.tcl flow/macro_ties.tcl flow/port_margin.tcl

.PHONY: floorplan place check-floorplan rf-distance vt-share power-sources layout-image loop-paths path-classes spares spares-faults spare-trial
.PHONY: FORCE

floorplan: $(NMA_BUILD)/1_floorplan.odb
place: $(NMA_BUILD)/2_place.odb

# a stage reruns only when the content of its inputs or settings changes, not their time stamps
define content_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a stage script and keeps its log, showing the end of it on failure
define stage
	@mkdir -p $(NMA_BUILD)/logs $(NMA_BUILD)/reports
	$(PNR_RUN) $(1) > $(NMA_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(NMA_BUILD)/logs/$(2).log; exit 1; }
endef

$(NMA_BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(NMA_VT))

$(NMA_BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(NMA_VT))

$(NMA_BUILD)/1_floorplan.odb: $(NMA_BUILD)/stamps/floorplan
	$(call stage,flow/floorplan.tcl,1_floorplan)
	@grep -E '^(outline|macro: rows|density|pins|scan):' $(NMA_BUILD)/logs/1_floorplan.log

$(NMA_BUILD)/2_place.odb: $(NMA_BUILD)/stamps/place
	$(call stage,flow/place.tcl,2_place)
	@grep -E '^(scan|place):' $(NMA_BUILD)/logs/2_place.log

# checks of the placed design
check-floorplan: $(NMA_BUILD)/2_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

rf-distance: $(NMA_BUILD)/2_place.odb
	$(PNR_RUN) scripts/rf_distance.tcl

vt-share: $(NMA_BUILD)/2_place.odb
	$(PNR_RUN) scripts/vt_share.tcl

# worst paths of the single-cycle loop through the lanes, placed or routed
LOOP_DB ?= $(NMA_BUILD)/5_final.odb
LOOP_SPEF ?= $(if $(findstring 5_final,$(LOOP_DB)),$(NMA_BUILD)/5_final.spef)

loop-paths: $(LOOP_DB)
	NMA_CHECK_DB=$(LOOP_DB) NMA_LOOP_SPEF=$(LOOP_SPEF) $(PNR_RUN) scripts/loop_paths.tcl > $(NMA_BUILD)/logs/loop_paths.log 2>&1 \
	    || { tail -n 20 $(NMA_BUILD)/logs/loop_paths.log; exit 1; }
	@grep -A 3 -E '^loop:' $(NMA_BUILD)/logs/loop_paths.log | grep -E 'loop:|slack|^u_' | head -n 8

# setup slack at the slow corner by class of path, placed or routed
# the database is no prerequisite, so that a report never starts a layout run
CLASS_DB ?= $(NMA_BUILD)/5_final.odb
CLASS_SPEF ?= $(if $(findstring 5_final,$(CLASS_DB)),$(NMA_BUILD)/5_final.spef)
CLASS_STAGE = $(basename $(notdir $(CLASS_DB)))

path-classes:
	@mkdir -p $(NMA_BUILD)/logs $(NMA_BUILD)/reports
	NMA_CHECK_DB=$(CLASS_DB) NMA_CHECK_SPEF=$(CLASS_SPEF) $(PNR_RUN) scripts/path_classes.tcl \
	    > $(NMA_BUILD)/logs/path_classes_$(CLASS_STAGE).log 2>&1 || { tail -n 20 $(NMA_BUILD)/logs/path_classes_$(CLASS_STAGE).log; exit 1; }
	@cat $(NMA_BUILD)/reports/path_classes_$(CLASS_STAGE).txt

# bump feed points for the grid analysis, from the floorplan's M9 straps
NMA_POWER_TOML ?= signoff/power.toml
power-sources: $(NMA_BUILD)/1_floorplan.odb
	NMA_POWER_TOML=$(NMA_POWER_TOML) $(PNR_RUN) flow/power_sources.tcl

layout-image: $(NMA_BUILD)/2_place.odb
	@mkdir -p $(NMA_BUILD)/images
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/image.tcl > $(NMA_BUILD)/logs/image.log 2>&1 \
	    || { tail -n 20 $(NMA_BUILD)/logs/image.log; exit 1; }

# clock tree, routing, ECO and finishing
CTS_INPUTS = $(NMA_BUILD)/2_place.odb $(NMA_SDC_FILES) $(NMA_SETTINGS) flow/cts.tcl flow/corners.tcl flow/port_margin.tcl
ROUTE_INPUTS = $(NMA_BUILD)/3_cts.odb $(NMA_SDC_FILES) $(NMA_SETTINGS) flow/route.tcl flow/corners.tcl flow/overflow.tcl \
    flow/decap.tcl flow/units.tcl flow/port_margin.tcl
ECO_INPUTS = $(NMA_BUILD)/4_route.odb $(NMA_SDC_FILES) $(NMA_SETTINGS) flow/eco.tcl flow/corners.tcl flow/overflow.tcl flow/port_margin.tcl
FINAL_INPUTS = $(NMA_BUILD)/4_eco.odb $(NMA_SDC_FILES) flow/finish.tcl flow/corners.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_INPUTS = $(NMA_BUILD)/5_final.def flow/gds.py

.PHONY: cts route eco final gds clock-report layout-picture congestion-picture hold-buffers

cts: $(NMA_BUILD)/3_cts.odb
route: $(NMA_BUILD)/4_route.odb
eco: $(NMA_BUILD)/4_eco.odb
final: $(NMA_BUILD)/5_final.odb
gds: $(NMA_BUILD)/5_final.gds

$(NMA_BUILD)/stamps/cts: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(NMA_VT))

$(NMA_BUILD)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(NMA_VT))

$(NMA_BUILD)/stamps/eco: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(NMA_VT))

$(NMA_BUILD)/stamps/final: $(FINAL_INPUTS) FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(NMA_VT))

$(NMA_BUILD)/stamps/gds: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS),)

$(NMA_BUILD)/3_cts.odb: $(NMA_BUILD)/stamps/cts
	$(call stage,flow/cts.tcl,3_cts)
	@grep -E '^cts:' $(NMA_BUILD)/logs/3_cts.log
	$(PNR_RUN) scripts/clock_report.tcl > $(NMA_BUILD)/logs/3_cts_clock.log 2>&1; status=$$?; \
	    grep '^clock_report:' $(NMA_BUILD)/logs/3_cts_clock.log; exit $$status

$(NMA_BUILD)/4_route.odb: $(NMA_BUILD)/stamps/route
	$(call stage,flow/route.tcl,4_route)
	@grep -E '^route:' $(NMA_BUILD)/logs/4_route.log

$(NMA_BUILD)/4_eco.odb: $(NMA_BUILD)/stamps/eco
	$(call stage,flow/eco.tcl,4_eco)
	@grep -E '^eco:' $(NMA_BUILD)/logs/4_eco.log

$(NMA_BUILD)/5_final.odb $(NMA_BUILD)/5_final.def $(NMA_BUILD)/5_final.v: $(NMA_BUILD)/stamps/final
	$(call stage,flow/finish.tcl,5_final)
	@grep -E '^final:' $(NMA_BUILD)/logs/5_final.log

# the merge of the cell layouts into the routed DEF runs in KLayout
$(NMA_BUILD)/5_final.gds: $(NMA_BUILD)/stamps/gds
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd design=$(NMA_BUILD)/5_final.def \
	    -rd gds=$@ > $(NMA_BUILD)/logs/5_gds.log 2>&1 || { tail -n 20 $(NMA_BUILD)/logs/5_gds.log; exit 1; }
	@grep -E '^gds:' $(NMA_BUILD)/logs/5_gds.log

# insertion and skew over every register and macro clock pin; NMA_CHECK_DB picks another stage
clock-report: $(NMA_BUILD)/3_cts.odb
	$(PNR_RUN) scripts/clock_report.tcl

# hold buffers of the final layout by the class of their endpoints, in each mode
hold-buffers: $(NMA_BUILD)/5_final.odb
	@for mode in func shift; do \
	    NMA_HOLD_MODE=$$mode $(PNR_RUN) scripts/hold_buffers.tcl > $(NMA_BUILD)/logs/hold_buffers_$$mode.log 2>&1 \
	        || { tail -n 20 $(NMA_BUILD)/logs/hold_buffers_$$mode.log; exit 1; }; \
	    grep '^hold_buffers:' $(NMA_BUILD)/logs/hold_buffers_$$mode.log; \
	done

# the README's picture: cells coloured by unit, the macros, the register file region and the clock trunk
# the spares that a change used and the wires of its nets are drawn when listed, so that the patched
# layout can be drawn with PICTURE_DEF=build/eco/6_eco.def
PICTURE_DEF ?= $(NMA_BUILD)/5_final.def
PICTURE_SPARES_USED ?= flow/spares_used.txt
PICTURE_ECO_NETS ?= build/eco/reports/eco_nets.txt
PICTURE ?= runs/nma.png
layout-picture: $(PICTURE_DEF)
	@mkdir -p $(NMA_BUILD)/images $(NMA_BUILD)/logs
	NMA_PICTURE_DEF=$(PICTURE_DEF) NMA_SPARES_USED=$(PICTURE_SPARES_USED) NMA_PICTURE_NETS=$(PICTURE_ECO_NETS) \
	    openroad -exit -no_init -no_splash flow/unit_map.tcl > $(NMA_BUILD)/logs/picture_units.log 2>&1 \
	    || { tail -n 20 $(NMA_BUILD)/logs/picture_units.log; exit 1; }
	@grep '^picture:' $(NMA_BUILD)/logs/picture_units.log
	klayout -zz -r flow/picture.py -rd shapes=$(NMA_BUILD)/images/nma_shapes.txt -rd image=$(NMA_BUILD)/images/nma.png \
	    > $(NMA_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(NMA_BUILD)/logs/picture.log; exit 1; }
	cp $(NMA_BUILD)/images/nma.png $(PICTURE)

# the global router's congestion over the final placement, routed again in memory
congestion-picture: $(NMA_BUILD)/5_final.odb $(NMA_BUILD)/5_final.def
	@mkdir -p $(NMA_BUILD)/images $(NMA_BUILD)/logs
	$(PNR_RUN) flow/congestion_map.tcl > $(NMA_BUILD)/logs/congestion_map.log 2>&1 \
	    || { tail -n 20 $(NMA_BUILD)/logs/congestion_map.log; exit 1; }
	@grep '^congestion:' $(NMA_BUILD)/logs/congestion_map.log
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/congestion.tcl > $(NMA_BUILD)/logs/congestion.log 2>&1 \
	    || { tail -n 20 $(NMA_BUILD)/logs/congestion.log; exit 1; }

# spare cells and decap: inventory, ties, loads and the two distances
# SPARES_DB picks another stage, and one before the decap stage also needs SPARES_DECAP= (empty)
SPARES_DB ?= $(NMA_BUILD)/5_final.odb
SPARES_DECAP ?= $(NMA_BUILD)/reports/decap_inserted.txt
# the level's list of spares that a change has used
SPARES_USED ?= flow/spares_used.txt
spares: $(SPARES_DB)
	@NMA_CHECK_DB=$(SPARES_DB) NMA_DECAP_INSERTED=$(SPARES_DECAP) NMA_SPARES_USED=$(SPARES_USED) $(PNR_RUN) scripts/spares.tcl \
	    > $(NMA_BUILD)/logs/spares.log 2>&1; status=$$?; grep '^spares:' $(NMA_BUILD)/logs/spares.log; exit $$status

# the spare check on four bad inputs, each of which must fail it, and on a used spare that the used list names
SPARE_FAULTS = $(NMA_BUILD)/spare_faults
spares-faults: $(NMA_BUILD)/5_final.odb $(NMA_BUILD)/4_eco.odb
	@mkdir -p $(SPARE_FAULTS)
	NMA_FAULT_STAGE=final $(PNR_RUN) scripts/spare_faults.tcl > $(SPARE_FAULTS)/make.log 2>&1 || { tail -n 20 $(SPARE_FAULTS)/make.log; exit 1; }
	NMA_FAULT_STAGE=eco $(PNR_RUN) scripts/spare_faults.tcl >> $(SPARE_FAULTS)/make.log 2>&1 || { tail -n 20 $(SPARE_FAULTS)/make.log; exit 1; }
	@fail=0; \
	for case in open_input:open_input.odb: used_gate:used_gate.odb: far_register:5_final.odb:far_register.txt \
	    missing_decap:missing_decap.odb: used_gate_listed:used_gate.odb:used_gate.txt; do \
	    name=$${case%%:*}; rest=$${case#*:}; db=$${rest%%:*}; used=$${rest#*:}; \
	    if [ $$db = 5_final.odb ]; then db=$(NMA_BUILD)/5_final.odb; else db=$(SPARE_FAULTS)/$$db; fi; \
	    used=$${used:+$(SPARE_FAULTS)/$$used}; \
	    NMA_CHECK_DB=$$db NMA_SPARES_USED=$${used:-flow/spares_used.txt} $(PNR_RUN) scripts/spares.tcl \
	        > $(SPARE_FAULTS)/$$name.log 2>&1; status=$$?; \
	    verdict=$$(grep -E '^spares: (PASS|FAIL)' $(SPARE_FAULTS)/$$name.log | tail -n 1); \
	    if [ $$name = used_gate_listed ]; then want=0; else want=1; fi; \
	    if [ $$want = 1 ] && [ $$status -ne 0 ] && echo "$$verdict" | grep -q FAIL; then \
	        echo "spares-faults: $$name fails as it must: $$(grep -B 1 '^spares: FAIL, ' $(SPARE_FAULTS)/$$name.log | head -n 1)"; \
	    elif [ $$want = 0 ] && [ $$status -eq 0 ] && echo "$$verdict" | grep -q PASS; then \
	        echo "spares-faults: $$name passes as it must"; \
	    else echo "spares-faults: $$name gave '$$verdict' (exit $$status), see $(SPARE_FAULTS)/$$name.log"; fail=1; fi; \
	done; exit $$fail

# delay that a one-gate metal fix adds, tried with the nearest spare NAND2 on the worst path into each class
SPARE_TRIALS = SL:u_exec.lane* SL:u_exec.u_opsel* SL:u_exec.u_rf* R:u_olt.* R:u_rsp.* R:u_dec.* R:u_exec.lane*
spare-trial: $(NMA_BUILD)/5_final.odb
	@for trial in $(SPARE_TRIALS); do \
	    NMA_SDC=$(NMA_SDC) NMA_TRIAL_VT=$${trial%%:*} NMA_TRIAL_TO="$${trial#*:}" $(PNR_RUN) scripts/spare_trial.tcl \
	        > $(NMA_BUILD)/logs/spare_trial.log 2>&1 || { tail -n 20 $(NMA_BUILD)/logs/spare_trial.log; exit 1; }; \
	    grep '^spare_trial:' $(NMA_BUILD)/logs/spare_trial.log; \
	done
