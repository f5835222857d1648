FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

export PLATFORM_DIR THREADS
export FLOW_DIR := $(CURDIR)/flow
export LIB_DIR := $(CURDIR)/$(BUILD)/lib
export PERIOD := 938

# OpenROAD draws the placement pictures without a display.
export QT_QPA_PLATFORM := offscreen

.PHONY: all ci-flow early check-floorplan check-floorplan-fails stage-checks-fails libs clean FORCE
.PHONY: synth-tile place-tile synth-selector place-selector synth-top place-top
.PHONY: abstract-tile abstract-selector pin-table
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: place-top

# LEVELS
include flow/knn_tile.mk flow/knn_selector.mk flow/knn_top.mk

# LIBERTY
# The kit ships most views gzipped and ABC reads plain text, so each corner is unpacked once.
LIB_GROUPS := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
LIB_FILES := $(foreach corner,ss ff tt,$(foreach vt,L R SL,$(foreach group,$(LIB_GROUPS), \
	$(BUILD)/lib/$(corner)_$(word 1,$(subst _, ,$(group)))_$(vt).lib)))

libs: $(LIB_FILES)

$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	@set -e; name=$*; corner=$${name%%_*}; rest=$${name#*_}; group=$${rest%_*}; vt=$${rest##*_}; \
	date=$$(echo "$(LIB_GROUPS)" | tr ' ' '\n' | grep "^$${group}_" | cut -d_ -f2); \
	CORNER=$$(echo $$corner | tr a-z A-Z); \
	zcat -f $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}VT_$${CORNER}_nldm_$${date}.lib* > $@.tmp; \
	mv $@.tmp $@

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
STAMP = scripts/stamp.sh

# SYNTHESIS
# Yosys keeps merged Liberty caches under TMPDIR, and a stale shared one has crashed ABC, so each level has its own.
# A partition is linked from its Liberty view, so its own module file is left out. The rest of its RTL is still
# parsed, which needs the Liberty of the macros inside it.
SYNTH_RTL = $(filter-out $(foreach p,$(PARTITIONS_$(1)),rtl/$(p).sv),$(RTL_$(1)))
SYNTH_LIBS = $(foreach m,$(MACROS_$(1)) $(foreach p,$(PARTITIONS_$(1)),$(MACROS_$(p))),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
	$(foreach p,$(PARTITIONS_$(1)),$(CURDIR)/$(BUILD)/$(p)/$(p)_slow.lib)

$(BUILD)/%/synth.hash: $$(call ABSTRACT_VIEWS,$$(PARTITIONS_$$*)) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ "$(RTL_$*) $(MACROS_$*) $(PERIOD)" flow/synth.tcl flow/dont_use.tcl flow/abc_delay.script flow/abc.constr \
		$(RTL_$*) $(call ABSTRACT_VIEWS,$(PARTITIONS_$*))

# Yosys runs ABC as a coprocess, which never returned with TERM unset or dumb (a clean CI shell), so it is set.
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.hash | $(LIB_FILES)
	@echo "== synth $*"
	@rm -rf $(@D)/tmp && mkdir -p $(@D)/tmp
	cd $(@D) && TERM=xterm LEVEL=$* OUT=. PERIOD=$(PERIOD) FLOW_DIR=$(FLOW_DIR) TMPDIR=$(CURDIR)/$(@D)/tmp \
		RTL="$(abspath $(call SYNTH_RTL,$*))" MACRO_LIBS="$(call SYNTH_LIBS,$*)" BLACKBOXES="$(MACROS_$*)" \
		/usr/bin/time -f "elapsed %e s, peak %M kB" yosys -q -l 1_synth.log -c $(FLOW_DIR)/synth.tcl
	@cat $(@D)/1_synth.cells

# PHYSICAL STAGES
# Each stage reads the previous checkpoint and writes its own.
# The partitions' views come from their placement up to the top's placement, and from their routed layout after it.
define stage
$(BUILD)/%/$(1).hash: $(BUILD)/%/$(2) $$$$(call $(or $(5),ABSTRACT_VIEWS),$$$$(PARTITIONS_$$$$*)) FORCE
	@$(STAMP) $$@ "$(THREADS) $$(TOP_LAYER_$$*)" $(BUILD)/$$*/$(2) flow/platform.tcl flow/dont_use.tcl flow/$(1).tcl $$(wildcard $(4)) \
		constraints/$$*.sdc $$(call $(or $(5),ABSTRACT_VIEWS),$$(PARTITIONS_$$*))

$(BUILD)/%/$(3): $(BUILD)/%/$(1).hash
	@echo "== $(1) $$*"
	cd $$(@D) && LEVEL=$$* INPUT=$(2) OUTPUT=$(3) ROOT=$(CURDIR) PARTITIONS="$$(PARTITIONS_$$*)" \
		MACROS="$$(MACROS_$$*)" TOP_LAYER=$$(TOP_LAYER_$$*) \
		/usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -exit -threads $(THREADS) \
		-log $(basename $(3)).log $(FLOW_DIR)/$(1).tcl
	@tail -1 $$(@D)/$(basename $(3)).log
	@scripts/check_log.sh $$(@D)/$(basename $(3)).log
endef

$(eval $(call stage,floorplan,1_synth.v,2_floorplan.odb,flow/$$*/outline.tcl flow/partition_outline.tcl flow/$$*/macros.tcl flow/$$*/stations.tcl))
$(eval $(call stage,pins,2_floorplan.odb,3_pins.odb,flow/$$*/pins.tcl flow/$$*/pin_order.txt))
$(eval $(call stage,pdn,3_pins.odb,4_pdn.odb,flow/$$*/pdn.tcl flow/partition_pdn.tcl))
$(eval $(call stage,global_place,4_pdn.odb,5_1_global_place.odb,flow/scan_replace.tcl flow/scan_stitch.tcl flow/stage_checks.tcl))
$(eval $(call stage,place,5_1_global_place.odb,5_place.odb,flow/stage_checks.tcl))

# ABSTRACTS
# One session a corner, so that each view keeps its own clock-to-output.
$(BUILD)/%/abstract.done: $(BUILD)/%/5_place.odb flow/abstract.tcl flow/views.tcl flow/platform.tcl
	@echo "== abstract $*"
	cd $(@D) && for corner in ss ff tt; do \
		LEVEL=$* INPUT=5_place.odb CORNER=$$corner ROOT=$(CURDIR) MACROS="$(MACROS_$*)" PARTITIONS="" \
		openroad -no_init -exit -threads $(THREADS) -log abstract_$$corner.log $(FLOW_DIR)/abstract.tcl || exit 1; \
	done
	touch $@

ABSTRACT_VIEWS = $(foreach p,$(1),$(BUILD)/$(p)/$(p).lef $(foreach v,slow fast typical,$(BUILD)/$(p)/$(p)_$(v).lib))
$(call ABSTRACT_VIEWS,knn_tile): $(BUILD)/knn_tile/abstract.done
$(call ABSTRACT_VIEWS,knn_selector): $(BUILD)/knn_selector/abstract.done

# LEVELS
synth-tile: $(BUILD)/knn_tile/1_synth.v
place-tile: $(BUILD)/knn_tile/5_place.odb
abstract-tile: $(BUILD)/knn_tile/abstract.done
synth-selector: $(BUILD)/knn_selector/1_synth.v
place-selector: $(BUILD)/knn_selector/5_place.odb
abstract-selector: $(BUILD)/knn_selector/abstract.done
synth-top: $(BUILD)/knn_top/1_synth.v
place-top: $(BUILD)/knn_top/5_place.odb

# CHECKS
check-floorplan: $(BUILD)/knn_tile/5_1_global_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(BUILD)/knn_tile/5_1_global_place.odb knn_tile

check-floorplan-%: $(BUILD)/%/5_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(BUILD)/$*/5_place.odb $* --legal

# The bad case has a macro turned with its pins away from the logic and a lost chain, so the check must fail on it.
check-floorplan-fails: $(BUILD)/knn_tile/5_1_global_place.odb
	@mkdir -p $(BUILD)/tests
	INPUT=$(BUILD)/knn_tile/5_1_global_place.odb OUTPUT=$(BUILD)/tests/bad_floorplan.odb \
		openroad -no_init -exit -threads $(THREADS) -log $(BUILD)/tests/bad_floorplan.log tests/cases/bad_floorplan.tcl
	@if openroad -no_init -exit -python scripts/check_floorplan.py $(BUILD)/tests/bad_floorplan.odb knn_tile \
		$(BUILD)/knn_tile/2_floorplan.odb; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed the bad floorplan, as it must"; fi

# The bad case has a supply pin off its net, two macros on top of each other, an output without its budget and a
# constraint on a port that does not exist.
stage-checks-fails: $(BUILD)/knn_tile/5_1_global_place.odb
	@mkdir -p $(BUILD)/tests
	@if cd $(BUILD)/knn_tile && LEVEL=knn_tile INPUT=5_1_global_place.odb ROOT=$(CURDIR) PARTITIONS="" \
		MACROS="$(MACROS_knn_tile)" openroad -no_init -exit -threads $(THREADS) -log ../tests/bad_stage.log \
		$(CURDIR)/tests/cases/bad_stage.tcl > /dev/null 2>&1; then \
		echo "the stage checks passed a broken database"; exit 1; fi
	@grep 'STAGE CHECK FAILED' $(BUILD)/tests/bad_stage.log
	@grep -q 'is on no net' $(BUILD)/tests/bad_stage.log && grep -q 'overlap' $(BUILD)/tests/bad_stage.log && \
		grep -q 'unconstrained endpoints' $(BUILD)/tests/bad_stage.log && \
		! scripts/check_log.sh $(BUILD)/tests/bad_stage.log && \
		echo "the stage checks failed all four faults, as they must"

ci-flow: $(BUILD)/knn_tile/5_1_global_place.odb check-floorplan check-floorplan-fails stage-checks-fails

# EARLY SIGN-OFF
# Constraints and taps of every level before routing: the partitions on their global placement, the top on its
# netlist. Each run goes to the end, so that one failure does not hide another.
EARLY_RUNS := knn_tile:$(BUILD)/knn_tile/5_1_global_place.odb knn_selector:$(BUILD)/knn_selector/5_1_global_place.odb \
	knn_top:$(BUILD)/knn_top/1_synth.v

early: $(foreach run,$(EARLY_RUNS),$(lastword $(subst :, ,$(run))))
	@status=0; for run in $(EARLY_RUNS); do \
		level=$${run%%:*}; input=$${run#*:}; \
		signoff run signoff/$$level.toml --early $$input -j $(THREADS) --out $(BUILD)/early/$$level || status=1; \
	done; exit $$status

check-vt-%: $(BUILD)/%/5_place.odb
	openroad -no_init -exit -python scripts/check_vt.py $(BUILD)/$*/5_place.odb

pin-table: flow/knn_top/pin_order.txt
	$(PYTHON) scripts/pin_table.py flow/knn_top/pin_order.txt doc/floorplan.rst

clean:
	rm -rf $(BUILD)/knn_tile $(BUILD)/knn_selector $(BUILD)/knn_top $(BUILD)/tests

-include tb/bench.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/reports.mk
-include scripts/plan.mk
-include scripts/handoff.mk

# LANDING CHECKS
.PHONY: ci
ci:
	bash scripts/ci.sh
