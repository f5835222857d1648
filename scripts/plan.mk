BUILD ?= build
PLAN_REPORTS := $(BUILD)/reports
PLAN_TESTS := $(BUILD)/tests
PLAN_PYTHON := openroad -no_init -exit -python

.PHONY: bus-plan bus-plan-placed bus-plan-fails check-utilization util-fails check-vt-final check-vt-fails plan-checks

# BUS PLAN
PLAN_LEVELS := knn_tile knn_selector knn_top

bus-plan: $(foreach level,$(PLAN_LEVELS),$(BUILD)/$(level)/6_final.odb)
	@mkdir -p $(PLAN_REPORTS)
	$(PLAN_PYTHON) scripts/bus_plan.py $(BUILD)/knn_top/6_final.odb \
		--report $(PLAN_REPORTS)/bus_plan.txt --rst $(PLAN_REPORTS)/bus_plan.rst

# Before routing the buses can be traced on the placed databases, without their layers.
bus-plan-placed: $(foreach level,$(PLAN_LEVELS),$(BUILD)/$(level)/5_place.odb)
	@mkdir -p $(PLAN_REPORTS)
	$(PLAN_PYTHON) scripts/bus_plan.py $(BUILD)/knn_top/5_place.odb --placed \
		--report $(PLAN_REPORTS)/bus_plan_placed.txt --rst $(PLAN_REPORTS)/bus_plan_placed.rst

# Four bad inputs, each of which must fail: one data bit of u_tile1's broadcast wired around its station, the placed
# top read as if it were routed, a fetch latency of 4 cycles expected at every tile, and tile 1's reset pin on tile
# 0's reset copy.
BUS_PLAN_PARTITIONS := --partition knn_tile=$(BUILD)/knn_tile/5_place.odb \
	--partition knn_selector=$(BUILD)/knn_selector/5_place.odb

bus-plan-fails: $(foreach level,$(PLAN_LEVELS),$(BUILD)/$(level)/5_place.odb)
	@mkdir -p $(PLAN_TESTS)
	$(PLAN_PYTHON) tests/cases/bad_bus_station.py $(BUILD)/knn_top/5_place.odb $(PLAN_TESTS)/bad_bus_station.odb
	@if $(PLAN_PYTHON) scripts/bus_plan.py $(PLAN_TESTS)/bad_bus_station.odb --placed $(BUS_PLAN_PARTITIONS) \
		--report $(PLAN_TESTS)/bad_bus_station.txt > $(PLAN_TESTS)/bad_bus_station.log 2>&1; then \
		cat $(PLAN_TESTS)/bad_bus_station.log; echo "bus_plan passed a bypassed station"; exit 1; fi
	@grep -A4 '^Problems' $(PLAN_TESTS)/bad_bus_station.txt
	@grep -q 'bcast1: 0-1 stations' $(PLAN_TESTS)/bad_bus_station.txt && \
		grep -q 'broadcast latency of u_tile1: traced 3-4, specified 4' $(PLAN_TESTS)/bad_bus_station.txt
	@if $(PLAN_PYTHON) scripts/bus_plan.py $(BUILD)/knn_top/5_place.odb \
		--report $(PLAN_TESTS)/bad_bus_unrouted.txt > $(PLAN_TESTS)/bad_bus_unrouted.log 2>&1; then \
		cat $(PLAN_TESTS)/bad_bus_unrouted.log; echo "bus_plan passed unrouted nets"; exit 1; fi
	@grep -m2 'unrouted nets' $(PLAN_TESTS)/bad_bus_unrouted.txt
	@if $(PLAN_PYTHON) scripts/bus_plan.py $(BUILD)/knn_top/5_place.odb --placed --expect fetch=4,4,4,4 \
		--report $(PLAN_TESTS)/bad_bus_expect.txt > $(PLAN_TESTS)/bad_bus_expect.log 2>&1; then \
		cat $(PLAN_TESTS)/bad_bus_expect.log; echo "bus_plan passed a wrong fetch latency"; exit 1; fi
	@grep 'fetch latency of u_tile0: traced 6, specified 4' $(PLAN_TESTS)/bad_bus_expect.txt
	$(PLAN_PYTHON) tests/cases/bad_reset_copy.py $(BUILD)/knn_top/5_place.odb $(PLAN_TESTS)/bad_reset_copy.odb
	@if $(PLAN_PYTHON) scripts/bus_plan.py $(PLAN_TESTS)/bad_reset_copy.odb --placed $(BUS_PLAN_PARTITIONS) \
		--report $(PLAN_TESTS)/bad_reset_copy.txt > $(PLAN_TESTS)/bad_reset_copy.log 2>&1; then \
		cat $(PLAN_TESTS)/bad_reset_copy.log; echo "bus_plan passed a shared reset copy"; exit 1; fi
	@grep 'reset of u_tile1' $(PLAN_TESTS)/bad_reset_copy.txt
	@grep -q 'drives u_tile0/rst_n, u_tile1/rst_n' $(PLAN_TESTS)/bad_reset_copy.txt
	@echo "bus_plan failed all four bad inputs, as it must"

# UTILIZATION
check-utilization: $(BUILD)/knn_tile/2_floorplan.odb $(BUILD)/knn_selector/2_floorplan.odb
	$(PLAN_PYTHON) scripts/check_utilization.py knn_tile knn_selector --build $(BUILD)

# The bad tile floorplan lacks one candidate SRAM, and then its area report as well.
util-fails: $(BUILD)/knn_tile/2_floorplan.odb
	@rm -rf $(PLAN_TESTS)/bad_util
	$(PLAN_PYTHON) tests/cases/bad_util_floorplan.py $(BUILD)/knn_tile/2_floorplan.odb $(PLAN_TESTS)/bad_util/knn_tile
	@if $(PLAN_PYTHON) scripts/check_utilization.py knn_tile --build $(PLAN_TESTS)/bad_util \
		> $(PLAN_TESTS)/bad_util.log 2>&1; then \
		cat $(PLAN_TESTS)/bad_util.log; echo "check_utilization passed a floorplan off its target"; exit 1; fi
	@grep 'MISS  knn_tile utilization' $(PLAN_TESTS)/bad_util.log
	@rm $(PLAN_TESTS)/bad_util/knn_tile/2_floorplan.area
	@if $(PLAN_PYTHON) scripts/check_utilization.py knn_tile --build $(PLAN_TESTS)/bad_util \
		> $(PLAN_TESTS)/bad_util_missing.log 2>&1; then \
		cat $(PLAN_TESTS)/bad_util_missing.log; echo "check_utilization passed without its area report"; exit 1; fi
	@grep 'MISS  .*2_floorplan.area is missing' $(PLAN_TESTS)/bad_util_missing.log
	@echo "check_utilization failed both bad inputs, as it must"

# SLVT SHARE
check-vt-final: $(foreach level,$(PLAN_LEVELS),$(BUILD)/$(level)/6_final.odb)
	@status=0; for level in $(PLAN_LEVELS); do \
		echo "$$level:"; $(PLAN_PYTHON) scripts/check_vt.py $(BUILD)/$$level/6_final.odb || status=1; \
	done; exit $$status

# The bad tile has 40% of its cells moved to SLVT.
check-vt-fails: $(BUILD)/knn_tile/2_floorplan.odb
	@mkdir -p $(PLAN_TESTS)
	$(PLAN_PYTHON) tests/cases/bad_util_slvt.py $(BUILD)/knn_tile/2_floorplan.odb $(PLAN_TESTS)/bad_slvt.odb
	@if $(PLAN_PYTHON) scripts/check_vt.py $(PLAN_TESTS)/bad_slvt.odb > $(PLAN_TESTS)/bad_slvt.log 2>&1; then \
		cat $(PLAN_TESTS)/bad_slvt.log; echo "check_vt passed a tile with 40% SLVT"; exit 1; fi
	@grep 'SLVT' $(PLAN_TESTS)/bad_slvt.log
	@echo "check_vt failed the SLVT-heavy tile, as it must"

# PLAN CHECKS
# Each check runs to the end, so that one failure does not hide another.
plan-checks:
	@status=0; for target in check-utilization check-vt-final; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status
