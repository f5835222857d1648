BUILD ?= build
PYTHON ?= python3
REPORTS_DIR := $(BUILD)/reports
REPORTS_THREADS := 4
CLOCK_LEVELS := knn_tile knn_selector knn_top
CLOCK_CORNERS := ss ff
CLOCK_DB ?= 6_final.odb
SIGNOFF_DIR ?= $(BUILD)/signoff

.PHONY: clock-report clock-report-fails flat-timing flat-timing-fails unloaded-drivers unloaded-drivers-fails

# CLOCK ARRIVAL
# Databases are read where the flow left them and never rebuilt from here. The top's report reads the partitions'
# reports of the same corner, so they are made first.
CLOCK_RUN = LEVEL=$(1) CORNER=$(2) INPUT=$(3) REPORTS=$(4) ROOT=$(CURDIR) MACROS="$(MACROS_$(1))" \
	PARTITIONS="$(PARTITIONS_$(1))" openroad -no_init -exit -threads $(REPORTS_THREADS) scripts/clock_report.tcl

define clock_report
$(REPORTS_DIR)/clock_$(1)_$(2).txt: $(foreach partition,$(PARTITIONS_$(1)),$(REPORTS_DIR)/clock_$(partition)_$(2).txt) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "== clock report $(1) $(2)"
	@$$(call CLOCK_RUN,$(1),$(2),$(BUILD)/$(1)/$(CLOCK_DB),$(REPORTS_DIR)) > $(REPORTS_DIR)/clock_$(1)_$(2).log 2>&1 || \
		{ tail -5 $(REPORTS_DIR)/clock_$(1)_$(2).log; exit 1; }
endef
$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report,$(level),$(corner)))))

clock-report: $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(REPORTS_DIR)/clock_$(level)_$(corner).txt))
	@for corner in $(CLOCK_CORNERS); do for level in $(CLOCK_LEVELS); do \
		sed -n '/^Clock arrival/,$$p' $(REPORTS_DIR)/clock_$${level}_$$corner.txt; echo; done; done

# The bad tile has the registers of one tree leaf on the clock port's net, and the top is read with no partition
# report beside it. Both runs must fail.
CLOCK_BAD := $(BUILD)/tests/bad_clock

clock-report-fails:
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)/empty
	INPUT=$(BUILD)/knn_tile/$(CLOCK_DB) OUTPUT=$(CLOCK_BAD)/knn_tile.odb \
		openroad -no_init -exit -log $(CLOCK_BAD)/bad_clock_tree.log tests/cases/bad_clock_tree.tcl > /dev/null
	@if $(call CLOCK_RUN,knn_tile,ss,$(CLOCK_BAD)/knn_tile.odb,$(CLOCK_BAD)) > $(CLOCK_BAD)/tile.log 2>&1; then \
		echo "clock_report passed a tile with part of its tree missing"; exit 1; fi
	@grep 'Error' $(CLOCK_BAD)/tile.log
	@if $(call CLOCK_RUN,knn_top,ss,$(BUILD)/knn_top/$(CLOCK_DB),$(CLOCK_BAD)/empty) > $(CLOCK_BAD)/top.log 2>&1; then \
		echo "clock_report passed a top without the partitions' reports"; exit 1; fi
	@grep 'Error' $(CLOCK_BAD)/top.log
	@grep -q 'registers sit on a clock port' $(CLOCK_BAD)/tile.log && \
		grep -q 'clock_knn_tile_ss.txt is missing' $(CLOCK_BAD)/top.log && \
		echo "clock_report failed the broken tree and the missing partition report, as it must"

# FLAT TIMING
# The netlists and parasitics of every level come from its sign-off run. One session a corner, both modes in it.
FLAT_MACROS := $(sort $(MACROS_knn_top) $(foreach partition,$(PARTITIONS_knn_top),$(MACROS_$(partition))))
FLAT_RUN = SIGNOFF_DIR=$(1) CORNER=$(2) OUTPUT=$(3) ROOT=$(CURDIR) MACROS="$(FLAT_MACROS)" \
	PARTITIONS="$(PARTITIONS_knn_top)" sta -no_init -no_splash -threads $(REPORTS_THREADS) -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/flat_timing.txt
	@for corner in slow fast; do \
		echo "== flat timing $$corner"; \
		$(call FLAT_RUN,$(SIGNOFF_DIR),$$corner,$(REPORTS_DIR)/flat_timing_$$corner.txt) \
			> $(REPORTS_DIR)/flat_timing_$$corner.log 2>&1 || { tail -20 $(REPORTS_DIR)/flat_timing_$$corner.log; exit 1; }; \
	done
	@cat $(REPORTS_DIR)/flat_timing_slow.txt $(REPORTS_DIR)/flat_timing_fast.txt > $(REPORTS_DIR)/flat_timing.txt.tmp
	@echo >> $(REPORTS_DIR)/flat_timing.txt.tmp
	@cat $(REPORTS_DIR)/flat_timing_slow.paths $(REPORTS_DIR)/flat_timing_fast.paths >> $(REPORTS_DIR)/flat_timing.txt.tmp
	@mv $(REPORTS_DIR)/flat_timing.txt.tmp $(REPORTS_DIR)/flat_timing.txt
	@cat $(REPORTS_DIR)/flat_timing_slow.txt $(REPORTS_DIR)/flat_timing_fast.txt
	@awk '$$1 ~ /_(wns|hold)_ps$$/ && $$2 < 0 { print "flat timing misses: " $$0; missed = 1 } \
		END { if (missed) exit 1; print "flat timing holds in both modes at both corners" }' \
		$(REPORTS_DIR)/flat_timing_slow.txt $(REPORTS_DIR)/flat_timing_fast.txt

# One copy of the sign-off outputs has a loaded net left out of the tile's parasitics, another has no selector
# netlist, and a copy of the constraints keeps the scan_in multicycle in shift. All three runs must fail.
FLAT_BAD := $(BUILD)/tests/bad_flat
FLAT_BAD_ROOT_RUN = SIGNOFF_DIR=$(SIGNOFF_DIR) CORNER=slow OUTPUT=$(2) ROOT=$(1) MACROS="$(FLAT_MACROS)" \
	PARTITIONS="$(PARTITIONS_knn_top)" sta -no_init -no_splash -threads $(REPORTS_THREADS) -exit scripts/flat_timing.tcl

flat-timing-fails:
	$(PYTHON) tests/cases/bad_flat_signoff.py $(SIGNOFF_DIR) $(FLAT_BAD)
	@if $(call FLAT_RUN,$(FLAT_BAD)/gap,slow,$(FLAT_BAD)/gap.txt) > $(FLAT_BAD)/gap.log 2>&1; then \
		echo "flat_timing passed parasitics with a net missing"; exit 1; fi
	@grep -A4 'unannotated_nets' $(FLAT_BAD)/gap.log
	@if $(call FLAT_RUN,$(FLAT_BAD)/no_selector,slow,$(FLAT_BAD)/no_selector.txt) > $(FLAT_BAD)/no_selector.log 2>&1; \
		then echo "flat_timing passed a design without the selector netlist"; exit 1; fi
	@grep 'Error' $(FLAT_BAD)/no_selector.log
	@rm -rf $(FLAT_BAD)/shift_root && mkdir -p $(FLAT_BAD)/shift_root
	@cp -r constraints $(FLAT_BAD)/shift_root/
	@sed -f tests/cases/bad_shift_exception.sed constraints/knn_top.sdc > $(FLAT_BAD)/shift_root/constraints/knn_top.sdc
	@if $(call FLAT_BAD_ROOT_RUN,$(CURDIR)/$(FLAT_BAD)/shift_root,$(FLAT_BAD)/shift.txt) > $(FLAT_BAD)/shift.log 2>&1; \
		then echo "flat_timing passed a multicycle in force in shift"; exit 1; fi
	@grep 'Error' $(FLAT_BAD)/shift.log
	@grep -q 'loaded nets are not annotated in full' $(FLAT_BAD)/gap.log && \
		grep -q 'knn_selector/layout/final.v is missing' $(FLAT_BAD)/no_selector.log && \
		grep -q 'path exceptions are in force in shift' $(FLAT_BAD)/shift.log && \
		echo "flat_timing failed the missing parasitics, the missing netlist and the shift multicycle, as it must"

# PARTITION INPUTS
# Slew at every partition input of the routed top at SS, on sign-off's parasitics, against the limit in the
# partition's view and the kit's 320 ps.
.PHONY: partition-pins partition-pins-fails
PINS_RUN = LEVEL=knn_top INPUT=$(BUILD)/knn_top/$(CLOCK_DB) SPEF=$(SIGNOFF_DIR)/knn_top/parasitics/SS.spef \
	ROOT=$(CURDIR) VIEWS=$(1) OUTPUT=$(2) MACROS="$(MACROS_knn_top)" PARTITIONS="$(PARTITIONS_knn_top)" \
	openroad -no_init -exit -threads $(REPORTS_THREADS) scripts/partition_pins.tcl

partition-pins:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/partition_pins.txt
	@$(call PINS_RUN,$(CURDIR)/$(BUILD),$(REPORTS_DIR)/partition_pins.txt) > $(REPORTS_DIR)/partition_pins.log 2>&1 || \
		{ tail -5 $(REPORTS_DIR)/partition_pins.log; exit 1; }
	@cat $(REPORTS_DIR)/partition_pins.txt

# One copy of the views limits every input to 100 ps, another has no limits at all. Both runs must fail.
PINS_BAD := $(BUILD)/tests/bad_pins

partition-pins-fails:
	@rm -rf $(PINS_BAD) && mkdir -p $(PINS_BAD)
	@for partition in $(PARTITIONS_knn_top); do \
		mkdir -p $(PINS_BAD)/tight/$$partition/final $(PINS_BAD)/bare/$$partition/final; \
		sed 's/max_transition : .*;/max_transition : 100.0;/' $(BUILD)/$$partition/final/$${partition}_slow.lib \
			> $(PINS_BAD)/tight/$$partition/final/$${partition}_slow.lib; \
		grep -v 'max_transition' $(BUILD)/$$partition/final/$${partition}_slow.lib \
			> $(PINS_BAD)/bare/$$partition/final/$${partition}_slow.lib; \
	done
	@if $(call PINS_RUN,$(CURDIR)/$(PINS_BAD)/tight,$(PINS_BAD)/tight.txt) > $(PINS_BAD)/tight.log 2>&1; then \
		echo "partition_pins passed inputs over a 100 ps limit"; exit 1; fi
	@if $(call PINS_RUN,$(CURDIR)/$(PINS_BAD)/bare,$(PINS_BAD)/bare.txt) > $(PINS_BAD)/bare.log 2>&1; then \
		echo "partition_pins passed views without limits"; exit 1; fi
	@grep -q 'exceed their transition limit' $(PINS_BAD)/tight.log && \
		grep -q 'gives no transition limit' $(PINS_BAD)/bare.log && \
		echo "partition_pins failed the tight limits and the bare views, as it must"

# UNLOADED DRIVERS
# Every driver that flat timing counts as unloaded is named by kind and level, and the count must be flat timing's.
# The sign-off netlists and SS parasitics are read as flat timing reads them.
unloaded-drivers:
	@mkdir -p $(REPORTS_DIR)
	SIGNOFF_DIR=$(SIGNOFF_DIR) OUTPUT=$(REPORTS_DIR)/unloaded_drivers.list MACROS="$(FLAT_MACROS)" \
		PARTITIONS="$(PARTITIONS_knn_top)" sta -no_init -no_splash -threads 1 -exit scripts/unloaded_drivers.tcl \
		> $(REPORTS_DIR)/unloaded_drivers.log 2>&1 || { tail -5 $(REPORTS_DIR)/unloaded_drivers.log; exit 1; }
	$(PYTHON) scripts/unloaded_drivers.py $(REPORTS_DIR)/unloaded_drivers.list \
		--flat-timing $(REPORTS_DIR)/flat_timing_slow.txt > $(REPORTS_DIR)/unloaded_drivers.txt; \
		status=$$?; cat $(REPORTS_DIR)/unloaded_drivers.txt; exit $$status

# One list has a logic gate whose net has no load, another a line cut short. Both must fail.
unloaded-drivers-fails:
	@if $(PYTHON) scripts/unloaded_drivers.py tests/cases/bad_unloaded_kind.txt; then \
		echo "unloaded_drivers named an unknown kind"; exit 1; fi
	@if $(PYTHON) scripts/unloaded_drivers.py tests/cases/bad_unloaded_line.txt; then \
		echo "unloaded_drivers read a line cut short"; exit 1; fi
	@echo "unloaded_drivers failed the unknown kind and the short line, as it must"
