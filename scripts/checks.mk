BUILD ?= build
PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS := 4

.PHONY: scan-sim scan-sim-fails reset-x reset-x-fails

# SCAN SHIFT
# Netlists come from the placed databases, which these targets never rebuild; scan-sim-routed reads the routed ones.
SCAN_LEVELS := knn_tile knn_selector knn_top

.PHONY: scan-sim-routed
scan-sim:
	$(PYTHON) scripts/scan_sim.py --levels $(SCAN_LEVELS) --out $(CHECKS_DIR)/scan \
		--report $(CHECKS_DIR)/scan_chains.txt --threads $(CHECKS_THREADS)
	@cat $(CHECKS_DIR)/scan_chains.txt

scan-sim-routed:
	$(PYTHON) scripts/scan_sim.py --levels $(SCAN_LEVELS) --out $(CHECKS_DIR)/scan_routed --stage 6_final \
		--report $(CHECKS_DIR)/scan_chains_routed.txt --threads $(CHECKS_THREADS)
	@cat $(CHECKS_DIR)/scan_chains_routed.txt

# The bad tile netlist has chain 0 cut and one flop of chain 1 with its scan enable tied low.
scan-sim-fails:
	$(PYTHON) scripts/scan_sim.py --levels knn_tile --out $(CHECKS_DIR)/scan --netlist-only
	$(PYTHON) tests/cases/bad_scan.py $(CHECKS_DIR)/scan/knn_tile/knn_tile.v $(CHECKS_DIR)/scan_bad/knn_tile.v
	@if $(PYTHON) scripts/scan_sim.py --levels knn_tile --out $(CHECKS_DIR)/scan_bad --threads $(CHECKS_THREADS) \
		--netlist knn_tile=$(CHECKS_DIR)/scan_bad/knn_tile.v > $(CHECKS_DIR)/scan_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/scan_bad.log; echo "scan_sim passed a broken netlist"; exit 1; fi
	@cat $(CHECKS_DIR)/scan_bad.log
	@grep -q 'chain  0 .*FAIL (broken' $(CHECKS_DIR)/scan_bad.log && \
		grep -q 'chain  1 .*FAIL (.*wrong in simulation' $(CHECKS_DIR)/scan_bad.log && \
		echo "scan_sim failed both broken chains, as it must"

# FOUR-STATE RESET
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_SOURCES := rtl/knn_pkg.sv $(filter-out rtl/knn_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard models/*.v)) tb/knn_reset_x_tb.sv

# Icarus takes no concurrent assertions, so they are left out.
$(RESET_X_DIR)/knn_reset_x_tb.vvp: $(RESET_X_SOURCES) tb/knn_top_harness.svh
	@mkdir -p $(@D)
	@iverilog -g2012 -gno-assertions -Irtl -s knn_reset_x_tb -o $@ $(RESET_X_SOURCES) > $(@D)/iverilog.log 2>&1 || \
		{ grep -v 'sorry: constant selects' $(@D)/iverilog.log; exit 1; }

reset-x: $(RESET_X_DIR)/knn_reset_x_tb.vvp
	@vvp -n $< > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; cat $(RESET_X_DIR)/reset_x.log; \
		test $$status = 0 && grep -qx 'RESET-X PASS' $(RESET_X_DIR)/reset_x.log

# With +inject_x the bench forces a sequencer register unknown after reset.
reset-x-fails: $(RESET_X_DIR)/knn_reset_x_tb.vvp
	@if vvp -n $< +inject_x > $(RESET_X_DIR)/reset_x_fails.log 2>&1; then \
		cat $(RESET_X_DIR)/reset_x_fails.log; echo "reset-x passed an unknown register"; exit 1; fi
	@cat $(RESET_X_DIR)/reset_x_fails.log
	@grep -q '^seq_block_valid unknown' $(RESET_X_DIR)/reset_x_fails.log && \
		grep -qx 'RESET-X FAIL' $(RESET_X_DIR)/reset_x_fails.log && \
		echo "reset-x failed on the injected unknown, as it must"
