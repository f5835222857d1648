BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD ?= 0.938
BENCH_RTL := rtl/knn_pkg.sv $(filter-out rtl/knn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard models/*.v))
BENCH_RUNS := workload falling q_q_cfg_load_q second_cloud random_ready malformed d8_held \
              reset_mid ties_extremes config_after_load held_blocks split_load
BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Irtl

# A run passes when its last line, ahead of the simulator's own report, is BENCH PASS.
define bench_check
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
endef

.PHONY: bench latency model-test

$(BENCH_DIR)/obj/knn_tb: $(BENCH_RTL) $(BENCH_MODELS) tb/knn_tb.sv
	mkdir -p $(BENCH_DIR)/obj
	$(BENCH_VERILATOR) --top-module knn_tb $(BENCH_RTL) $(BENCH_MODELS) tb/knn_tb.sv \
	  -o knn_tb --Mdir $(BENCH_DIR)/obj -j $(BENCH_JOBS)

$(BENCH_DIR)/latency/knn_latency_tb: $(BENCH_RTL) $(BENCH_MODELS) tb/knn_latency_tb.sv
	mkdir -p $(BENCH_DIR)/latency
	$(BENCH_VERILATOR) --top-module knn_latency_tb $(BENCH_RTL) $(BENCH_MODELS) tb/knn_latency_tb.sv \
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
