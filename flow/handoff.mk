HANDOFF_DIR = $(NMA_BUILD)/handoff
HANDOFF_SDC = constraints/func.sdc
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,nma.gds nma.lef nma_ss.lib nma_ff.lib nma.v nma_ss.spef nma_ff.spef \
    nma.sdc pin_order.txt)

PIN_ORDER_FILE ?= flow/pin_order.txt
PIN_ORDER_DB ?= $(NMA_BUILD)/2_place.odb

.PHONY: handoff pin-order pin-order-file

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# copies
$(HANDOFF_DIR)/nma.gds: $(NMA_BUILD)/5_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/nma.v: $(NMA_BUILD)/5_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/nma.sdc: $(HANDOFF_SDC)
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF_DIR)/nma.lef: $(NMA_BUILD)/5_final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(call stage,flow/handoff.tcl,6_handoff_lef)
	@grep -E '^handoff:' $(NMA_BUILD)/logs/6_handoff_lef.log

# timing models and parasitics, one session per corner
# the models' constraints leave out the driving cells of the inputs, because the clock port's driver would be
# counted into every arc
$(HANDOFF_DIR)/model.sdc: $(HANDOFF_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	@if grep -q set_driving_cell $@.new; then echo "handoff: set_driving_cell left in $@"; exit 1; fi
	mv $@.new $@

$(HANDOFF_DIR)/nma_%.lib $(HANDOFF_DIR)/nma_%.spef: $(NMA_BUILD)/5_final.odb $(HANDOFF_DIR)/model.sdc flow/handoff_view.tcl
	@mkdir -p $(NMA_BUILD)/logs
	NMA_VIEW=$* $(PNR_RUN) flow/handoff_view.tcl > $(NMA_BUILD)/logs/6_handoff_$*.log 2>&1 \
	    || { tail -n 30 $(NMA_BUILD)/logs/6_handoff_$*.log; exit 1; }
	@grep -E '^handoff:' $(NMA_BUILD)/logs/6_handoff_$*.log

# pin order
# writes the pin order of database $(1) into $(2), and fails where it differs from the committed order
define pin_order
	@mkdir -p $(dir $(2)) $(NMA_BUILD)/logs
	NMA_PIN_DB=$(1) NMA_PIN_ORDER=$(2).new $(PNR_RUN) flow/pin_order.tcl > $(NMA_BUILD)/logs/pin_order.log 2>&1 \
	    || { tail -n 20 $(NMA_BUILD)/logs/pin_order.log; exit 1; }
	@if ! diff $(PIN_ORDER_FILE) $(2).new > $(2).diff; then \
	    head -n 20 $(2).diff; \
	    echo "pin-order: $(1) differs from $(PIN_ORDER_FILE) in $$(grep -c '^[<>]' $(2).diff) lines"; \
	    exit 1; \
	fi
	mv $(2).new $(2)
	@echo "pin-order: $(1) matches $(PIN_ORDER_FILE), $$(grep -vc '^#' $(2)) ports"
endef

$(HANDOFF_DIR)/pin_order.txt: $(NMA_BUILD)/5_final.odb $(PIN_ORDER_FILE) flow/pin_order.tcl
	$(call pin_order,$(NMA_BUILD)/5_final.odb,$@)

pin-order: $(PIN_ORDER_DB)
	$(call pin_order,$(PIN_ORDER_DB),$(NMA_BUILD)/reports/pin_order.txt)

# rewrites the committed order, only where the pins are meant to move
pin-order-file: $(PIN_ORDER_DB)
	NMA_PIN_DB=$(PIN_ORDER_DB) NMA_PIN_ORDER=flow/pin_order.txt $(PNR_RUN) flow/pin_order.tcl
