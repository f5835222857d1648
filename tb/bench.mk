BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD ?= 0.938
BENCH_RTL := rtl/knn_pkg.sv $(filter-out rtl/knn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard models/*.v))
BENCH_RUNS := workload falling q_q_cfg_load_q second_cloud random_ready malformed d8_held \
              reset_mid ties_extremes config_after_load held_blocks split_load
BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Irtl
BENCH_CHECKS := tb/knn_internal_checks.sv
BENCH_HARNESS := tb/knn_top_harness.svh

# A run passes when its last line, ahead of the simulator's own report, is BENCH PASS.
define bench_check
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
endef

.PHONY: bench latency model-test

$(BENCH_DIR)/obj/knn_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CHECKS) $(BENCH_HARNESS) tb/knn_tb.sv
	mkdir -p $(BENCH_DIR)/obj
	$(BENCH_VERILATOR) --top-module knn_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CHECKS) tb/knn_tb.sv \
	  -o knn_tb --Mdir $(BENCH_DIR)/obj -j $(BENCH_JOBS)

$(BENCH_DIR)/latency/knn_latency_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CHECKS) $(BENCH_HARNESS) tb/knn_latency_tb.sv
	mkdir -p $(BENCH_DIR)/latency
	$(BENCH_VERILATOR) --top-module knn_latency_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CHECKS) tb/knn_latency_tb.sv \
	  -o knn_latency_tb --Mdir $(BENCH_DIR)/latency -j $(BENCH_JOBS)

bench: $(BENCH_DIR)/obj/knn_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/knn_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_check,$$log); then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-18s %-4s %6.2f s\n' $$run $$result $$seconds; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	test $$failed = 0

latency: $(BENCH_DIR)/latency/knn_latency_tb
	$(BENCH_DIR)/latency/knn_latency_tb +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/latency.log 2>&1; \
	grep -v '^- ' $(BENCH_DIR)/latency.log; \
	$(call bench_check,$(BENCH_DIR)/latency.log)

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

# INTERNAL CHECKS ON BROKEN RTL
# Each case edits one file of a copy of the RTL, and the latency bench on that copy must stop with its message.
INTERNAL_FAILS_DIR := $(BENCH_DIR)/internal_fails
INTERNAL_FAILS := bad_staging_clock:knn_candidate_store.sv bad_accumulate:knn_pe.sv
internal_message_bad_staging_clock := staging word changed while clk was low
internal_message_bad_accumulate := accumulator changed at an edge with no valid word

.PHONY: internal-checks-fails
internal-checks-fails:
	@set -e; for entry in $(INTERNAL_FAILS); do \
	  case=$${entry%%:*}; file=$${entry#*:}; dir=$(INTERNAL_FAILS_DIR)/$$case; \
	  rm -rf $$dir && mkdir -p $$dir/rtl; \
	  cp $(BENCH_RTL) $$dir/rtl/; \
	  sed -f tests/cases/$$case.sed rtl/$$file > $$dir/rtl/$$file; \
	  if cmp -s rtl/$$file $$dir/rtl/$$file; then echo "$$case: the edit changed nothing in $$file"; exit 1; fi; \
	  $(BENCH_VERILATOR) --top-module knn_latency_tb $(addprefix $$dir/,$(BENCH_RTL)) $(BENCH_MODELS) \
	    $(BENCH_CHECKS) tb/knn_latency_tb.sv -o knn_latency_tb --Mdir $$dir/obj -j $(BENCH_JOBS) > $$dir/build.log 2>&1 || \
	    { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/knn_latency_tb +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1 || true; \
	  if $(call bench_check,$$dir/run.log); then echo "$$case: the latency bench passed broken RTL"; exit 1; fi; \
	done
	@grep -q '$(internal_message_bad_staging_clock)' $(INTERNAL_FAILS_DIR)/bad_staging_clock/run.log || \
	  { echo "bad_staging_clock: failed without the staging check's message"; exit 1; }
	@grep -q '$(internal_message_bad_accumulate)' $(INTERNAL_FAILS_DIR)/bad_accumulate/run.log || \
	  { echo "bad_accumulate: failed without the accumulator check's message"; exit 1; }
	@grep -h '%Error: .*knn_internal_checks' $(INTERNAL_FAILS_DIR)/*/run.log | head -4
	@echo "both broken copies tripped their internal check, as they must"

# LATENCY ON THE NETLISTS
# The top's netlist with the partitions' under it, each written from build/LEVEL/$(LATENCY_STAGE).odb unless
# LATENCY_NETLISTS names it (LEVEL=FILE), on cell models from the kit's Liberty. Its broadcast and fetch
# figures must equal those of the RTL run.
LATENCY_STAGE ?= 6_final
LATENCY_NETLISTS ?=
LATENCY_NETLIST_DIR ?= $(BENCH_DIR)/latency_netlist
LATENCY_NETLIST_VERILATOR := $(BENCH_VERILATOR) -DNETLIST --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-MULTIDRIVEN

LATENCY_RUN_DIR ?= $(LATENCY_NETLIST_DIR)

.PHONY: latency-netlist latency-netlist-run latency-netlist-fails
latency-netlist: latency
	@$(MAKE) --no-print-directory latency-netlist-run LATENCY_RUN_DIR=$(LATENCY_NETLIST_DIR)

# Expects the RTL run's log in $(BENCH_DIR)/latency.log.
latency-netlist-run:
	$(PYTHON) tb/latency_netlist.py prepare --out $(LATENCY_RUN_DIR) --stage $(LATENCY_STAGE) --threads $(BENCH_JOBS) \
	  $(addprefix --netlist ,$(LATENCY_NETLISTS))
	$(LATENCY_NETLIST_VERILATOR) -I$(LATENCY_RUN_DIR) --top-module knn_latency_tb rtl/knn_pkg.sv \
	  -f $(LATENCY_RUN_DIR)/sources.f tb/knn_latency_tb.sv -o knn_latency_tb --Mdir $(LATENCY_RUN_DIR)/obj \
	  -j $(BENCH_JOBS) > $(LATENCY_RUN_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_RUN_DIR)/build.log; exit 1; }
	$(LATENCY_RUN_DIR)/obj/knn_latency_tb +period_ns=$(BENCH_PERIOD) > $(LATENCY_RUN_DIR)/latency.log 2>&1 || true
	@grep -v '^- ' $(LATENCY_RUN_DIR)/latency.log
	@status=0; $(call bench_check,$(LATENCY_RUN_DIR)/latency.log) || status=1; \
	$(PYTHON) tb/latency_netlist.py compare $(BENCH_DIR)/latency.log $(LATENCY_RUN_DIR)/latency.log \
	  > $(LATENCY_RUN_DIR)/compare.log || status=1; \
	cat $(LATENCY_RUN_DIR)/compare.log; exit $$status

# The bad top netlist has the broadcast station register of tile 1 replaced by an inverter from its input.
LATENCY_FAILS_DIR := $(BENCH_DIR)/latency_netlist_fails

latency-netlist-fails: latency
	$(PYTHON) tb/latency_netlist.py prepare --out $(LATENCY_FAILS_DIR)/good --stage $(LATENCY_STAGE) \
	  --threads $(BENCH_JOBS) $(addprefix --netlist ,$(LATENCY_NETLISTS)) > $(LATENCY_FAILS_DIR).log 2>&1 || \
	  { cat $(LATENCY_FAILS_DIR).log; exit 1; }
	$(PYTHON) tests/cases/bad_latency_station.py $(LATENCY_FAILS_DIR)/good/knn_top.v $(LATENCY_FAILS_DIR)/bad/knn_top.v
	@if $(MAKE) --no-print-directory latency-netlist-run LATENCY_RUN_DIR=$(LATENCY_FAILS_DIR)/bad \
	  LATENCY_NETLISTS="knn_top=$(LATENCY_FAILS_DIR)/bad/knn_top.v knn_tile=$(LATENCY_FAILS_DIR)/good/knn_tile.v \
	  knn_selector=$(LATENCY_FAILS_DIR)/good/knn_selector.v" > $(LATENCY_FAILS_DIR)/bad.log 2>&1; then \
	  cat $(LATENCY_FAILS_DIR)/bad.log; echo "latency-netlist passed a netlist with a station bypassed"; exit 1; fi
	@grep -v '^- ' $(LATENCY_FAILS_DIR)/bad/latency.log | grep -v FIGURE
	@cat $(LATENCY_FAILS_DIR)/bad/compare.log
	@grep -q '^bcast_latency_tile1 .*DIFFERS' $(LATENCY_FAILS_DIR)/bad/compare.log && \
	  ! grep -v '^bcast_latency_tile1 ' $(LATENCY_FAILS_DIR)/bad/compare.log | grep -q DIFFERS && \
	  echo "latency-netlist failed on tile 1's bypassed station alone, as it must"

# SCAN ENABLE IN FUNC
# The bench holds scan_en low and asserts it, and with scan_en driven high the first run must fail on that check.
.PHONY: scan-en-fails
scan-en-fails: $(BENCH_DIR)/obj/knn_tb
	@$(BENCH_DIR)/obj/knn_tb +test=workload +period_ns=$(BENCH_PERIOD) +scan_en_high > $(BENCH_DIR)/scan_en_high.log 2>&1 || true
	@if $(call bench_check,$(BENCH_DIR)/scan_en_high.log); then echo "the bench passed with scan_en high"; exit 1; fi
	@grep -m1 'scan_en is not low in func' $(BENCH_DIR)/scan_en_high.log
	@echo "the bench failed with scan_en high, as it must"
