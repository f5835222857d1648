BUILD ?= build
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_PARTITIONS := knn_tile knn_selector
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) knn_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
PIN_ORDER_DB ?= $(HANDOFF_SOURCE)/knn_top/6_final.odb

.PHONY: handoff-views check-pin-order check-pin-order-fails

# VIEWS OF A LEVEL
# HANDOFF_SOURCE names the build whose routed levels are read. Views are always written under this build's
# handoff folder, and a source other than BUILD is never rebuilt from here.
HANDOFF_RUN = cd $(HANDOFF_WORK)/$(1) && LEVEL=$(1) INPUT=$(abspath $(HANDOFF_SOURCE))/$(1)/6_final.odb \
	OUT=$(abspath $(HANDOFF_DIR))/$(1) SOURCE=$(abspath $(HANDOFF_SOURCE)) ROOT=$(CURDIR) \
	MACROS="$(MACROS_$(1))" PARTITIONS="" BLOCKS="$(PARTITIONS_$(1))"
HANDOFF_BLOCK_VIEWS = $(foreach p,$(PARTITIONS_$(1)),$(HANDOFF_SOURCE)/$(p)/final/abstract.done)

# The partitions' timing views, LEF and SPEF are those that the flow wrote from the routed database.
define handoff_partition
$(HANDOFF_WORK)/$(1)/abstract.done: $(HANDOFF_SOURCE)/$(1)/final/abstract.done
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_SOURCE)/$(1)/final/$(1).lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach view,slow typical fast,$(HANDOFF_SOURCE)/$(1)/final/$(1)_$(view).lib \
		$(HANDOFF_SOURCE)/$(1)/final/$(1)_$(view).spef) $(HANDOFF_DIR)/$(1)/
	touch $$@
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition,$(level))))

# One session a corner, so that each view keeps its own clock-to-output.
$(HANDOFF_WORK)/knn_top/abstract.done: $(HANDOFF_SOURCE)/knn_top/6_final.odb $(call HANDOFF_BLOCK_VIEWS,knn_top) \
		scripts/handoff_timing.tcl constraints/knn_top.sdc
	@mkdir -p $(@D) $(HANDOFF_DIR)/knn_top
	@echo "== timing views of knn_top"
	@for corner in $(HANDOFF_CORNERS); do \
		( $(call HANDOFF_RUN,knn_top) CORNER=$$corner openroad -no_init -exit -threads $(THREADS) \
			-log timing_$$corner.log $(CURDIR)/scripts/handoff_timing.tcl > /dev/null ) || \
			{ tail -5 $(HANDOFF_WORK)/knn_top/timing_$$corner.log; exit 1; }; \
		scripts/check_log.sh $(HANDOFF_WORK)/knn_top/timing_$$corner.log || exit 1; \
	done
	touch $@

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(1)/netlist.done: $(HANDOFF_SOURCE)/$(1)/6_final.odb scripts/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)
	@echo "== netlists of $(1)"
	@( $$(call HANDOFF_RUN,$(1)) openroad -no_init -exit -log netlist.log $(CURDIR)/scripts/handoff_netlist.tcl \
		> /dev/null ) || { tail -5 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	@grep '^physical cells' $(HANDOFF_WORK)/$(1)/netlist.log
	touch $$@

# The port delays refer to a register that is chosen on the extracted SS parasitics, so the SPEF comes first.
$(HANDOFF_WORK)/$(1)/sdc.done: $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_WORK)/$(1)/abstract.done \
		$$(call HANDOFF_BLOCK_VIEWS,$(1)) scripts/handoff_sdc.tcl constraints/$(1).sdc
	@echo "== constraints of $(1)"
	@for mode in $(HANDOFF_MODES); do \
		( $$(call HANDOFF_RUN,$(1)) MODE=$$$$mode openroad -no_init -exit -threads $(THREADS) \
			-log sdc_$$$$mode.log $(CURDIR)/scripts/handoff_sdc.tcl > /dev/null ) || \
			{ tail -5 $(HANDOFF_WORK)/$(1)/sdc_$$$$mode.log; exit 1; }; \
		scripts/check_log.sh $(HANDOFF_WORK)/$(1)/sdc_$$$$mode.log || exit 1; \
	done
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# EVERY LEVEL
HANDOFF_FILES = $(1).gds $(1).lef $(1).v $(1)_physical.v $(foreach view,slow typical fast,$(1)_$(view).lib \
	$(1)_$(view).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).gds \
		$(foreach step,abstract netlist sdc,$(HANDOFF_WORK)/$(level)/$(step).done))
	@status=0; for level in $(HANDOFF_LEVELS); do \
		for file in $(call HANDOFF_FILES,$${level}); do \
			if [ -s $(HANDOFF_DIR)/$$level/$$file ]; then ls -l $(HANDOFF_DIR)/$$level/$$file; \
			else echo "missing: $(HANDOFF_DIR)/$$level/$$file"; status=1; fi; \
		done; \
	done; exit $$status

# SOUTH-EDGE PIN ORDER
check-pin-order: $(PIN_ORDER_DB)
	openroad -no_init -exit -python scripts/check_pin_order.py $(PIN_ORDER_DB) flow/knn_top/pin_order.txt

# The bad top has out_valid and out_ready swapped, so the check must fail on it.
check-pin-order-fails: $(PIN_ORDER_DB)
	@mkdir -p $(BUILD)/tests
	openroad -no_init -exit -python tests/cases/swap_pins.py $(PIN_ORDER_DB) $(BUILD)/tests/bad_pin_order.odb \
		out_valid out_ready
	@if openroad -no_init -exit -python scripts/check_pin_order.py $(BUILD)/tests/bad_pin_order.odb \
		flow/knn_top/pin_order.txt > $(BUILD)/tests/bad_pin_order.log 2>&1; then \
		cat $(BUILD)/tests/bad_pin_order.log; echo "check_pin_order passed two swapped pins"; exit 1; fi
	@grep -E '^(MISS|      )' $(BUILD)/tests/bad_pin_order.log
	@grep -q 'out_valid at .* is not west of out_ready' $(BUILD)/tests/bad_pin_order.log && \
		grep -q '^PIN ORDER FAILED' $(BUILD)/tests/bad_pin_order.log && \
		echo "check_pin_order failed the swapped pins, as it must"
