.PHONY: eco-tile eco-selector eco-top touch-tile touch-selector touch-top
.PHONY: cts-tile route-tile final-tile gds-tile report-tile signoff-tile abstract-final-tile
.PHONY: cts-top route-top final-top gds-top report-top signoff-top bump-sources
.PHONY: cts-selector route-selector final-selector gds-selector report-selector signoff-selector abstract-final-selector

# BACK-END STAGES
# The same checkpoint convention as the front end. From the clock tree on, each session loads SS and FF together.
# The ECO stage repairs what extraction shows on the routed database at SS and FF together and routes only the nets
# that it touched. The touch-up stage mends the last misses by threshold-voltage swaps, with no wire changes.
$(eval $(call stage,cts,5_place.odb,6_1_cts.odb,flow/corners.tcl flow/mode_constraints.tcl flow/$$*/cts.tcl,FINAL_VIEWS))
$(eval $(call stage,global_route,6_1_cts.odb,6_2_grt.odb,flow/corners.tcl flow/mode_constraints.tcl flow/$$*/global_route.tcl,FINAL_VIEWS))
$(eval $(call stage,route,6_2_grt.odb,6_3_route.odb,flow/corners.tcl flow/mode_constraints.tcl,FINAL_VIEWS))
$(eval $(call stage,eco,6_3_route.odb,6_4_eco.odb,flow/corners.tcl flow/mode_constraints.tcl flow/modes.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_after.tcl,FINAL_VIEWS))
$(eval $(call stage,touch_up,6_4_eco.odb,6_5_touch.odb,flow/corners.tcl flow/mode_constraints.tcl flow/modes.tcl flow/registers.tcl,FINAL_VIEWS))
$(eval $(call stage,finish,6_5_touch.odb,6_final.odb,flow/corners.tcl flow/mode_constraints.tcl,FINAL_VIEWS))
$(eval $(call stage,report,6_final.odb,6_report.timing,flow/corners.tcl flow/mode_constraints.tcl,FINAL_VIEWS))

# STREAM
# The DEF is written beside the final database, and each fake SRAM stays an empty cell because the kit has no layout
# for it.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top's DEF takes the partitions from their routed abstracts, whose cells are then filled from their own GDS.
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/gds.py $$(foreach p,$$(PARTITIONS_$$*),$(BUILD)/$$(p)/6_final.gds)
	@echo "== gds $*"
	cd $(@D) && klayout -zz -r $(FLOW_DIR)/gds.py -rd design=$* -rd def_file=6_final.def \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=6_final.gds \
		-rd lef_files="$(CELL_LEFS) $(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(m).lef) \
			$(foreach p,$(PARTITIONS_$*),$(CURDIR)/$(BUILD)/$(p)/final/$(p).lef)" \
		-rd gds_files="$(CELL_GDS)" \
		-rd block_gds="$(foreach p,$(PARTITIONS_$*),$(CURDIR)/$(BUILD)/$(p)/6_final.gds)" > 6_final_gds.log 2>&1 || \
		(cat 6_final_gds.log; exit 1)
	@tail -1 $(@D)/6_final_gds.log

# ABSTRACTS OF THE ROUTED PARTITION
# The same views as from placement, now with the built tree and extracted parasitics, one session a corner, in a
# folder of their own so that the top's placement keeps the views it was built with.
FINAL_VIEWS = $(foreach p,$(1),$(BUILD)/$(p)/final/$(p).lef \
	$(foreach v,slow fast typical,$(BUILD)/$(p)/final/$(p)_$(v).lib $(BUILD)/$(p)/final/$(p)_$(v).latency))
$(call FINAL_VIEWS,knn_tile): $(BUILD)/knn_tile/final/abstract.done
$(call FINAL_VIEWS,knn_selector): $(BUILD)/knn_selector/final/abstract.done

$(BUILD)/%/final/views.hash: $(BUILD)/%/6_final.odb FORCE
	@$(STAMP) $@ "$(THREADS)" $(BUILD)/$*/6_final.odb flow/abstract_final.tcl flow/views.tcl flow/platform.tcl constraints/$*.sdc

$(BUILD)/%/final/abstract.done: $(BUILD)/%/final/views.hash
	@echo "== abstract of the routed $*"
	cd $(@D) && for corner in ss ff tt; do \
		LEVEL=$* INPUT=../6_final.odb CORNER=$$corner ROOT=$(CURDIR) MACROS="$(MACROS_$*)" PARTITIONS="" \
		openroad -no_init -exit -threads $(THREADS) -log abstract_$$corner.log $(FLOW_DIR)/abstract_final.tcl \
		|| exit 1; \
		$(CURDIR)/scripts/check_log.sh abstract_$$corner.log || exit 1; \
	done
	touch $@

# SIGN-OFF
# The top's run reads the partitions' runs, so they go first.
$(BUILD)/signoff/%/report.json: $(BUILD)/%/6_final.gds $$(foreach p,$$(PARTITIONS_$$*),$(BUILD)/signoff/$$(p)/report.json) FORCE
	signoff run signoff/$*.toml -j $(THREADS) --out $(BUILD)/signoff/$* || true

# LEVELS
cts-tile: $(BUILD)/knn_tile/6_1_cts.odb
route-tile: $(BUILD)/knn_tile/6_3_route.odb
final-tile: $(BUILD)/knn_tile/6_final.odb
gds-tile: $(BUILD)/knn_tile/6_final.gds
report-tile: $(BUILD)/knn_tile/6_report.timing
signoff-tile: $(BUILD)/signoff/knn_tile/report.json
abstract-final-tile: $(BUILD)/knn_tile/final/abstract.done
eco-tile: $(BUILD)/knn_tile/6_4_eco.odb
touch-tile: $(BUILD)/knn_tile/6_5_touch.odb
cts-selector: $(BUILD)/knn_selector/6_1_cts.odb
route-selector: $(BUILD)/knn_selector/6_3_route.odb
final-selector: $(BUILD)/knn_selector/6_final.odb
gds-selector: $(BUILD)/knn_selector/6_final.gds
report-selector: $(BUILD)/knn_selector/6_report.timing
signoff-selector: $(BUILD)/signoff/knn_selector/report.json
abstract-final-selector: $(BUILD)/knn_selector/final/abstract.done
eco-selector: $(BUILD)/knn_selector/6_4_eco.odb
touch-selector: $(BUILD)/knn_selector/6_5_touch.odb
cts-top: $(BUILD)/knn_top/6_1_cts.odb
route-top: $(BUILD)/knn_top/6_3_route.odb
final-top: $(BUILD)/knn_top/6_final.odb
gds-top: $(BUILD)/knn_top/6_final.gds
report-top: $(BUILD)/knn_top/6_report.timing
signoff-top: $(BUILD)/signoff/knn_top/report.json
eco-top: $(BUILD)/knn_top/6_4_eco.odb
touch-top: $(BUILD)/knn_top/6_5_touch.odb

# BUMPS
# The bumps stand on the package's fixed grid. Their feed points are written into the top's sign-off configuration, and
# the script fails unless a strap of the right rail lies under every bump.
bump-sources: $(BUILD)/knn_top/4_pdn.odb
	openroad -no_init -exit -python scripts/bump_sources.py $< signoff/knn_top.toml

# EVERY LEVEL
# signoff rebuilds each level to GDS, runs the sign-off command on it, the partitions first, and then the project's
# own checks on the signed-off layout. handoff adds the views for chip integration (build/handoff).
.PHONY: signoff handoff
OWN_CHECKS := check-pin-order clock-report flat-timing unloaded-drivers bus-plan plan-checks scan-sim-routed \
	latency-netlist partition-pins

# A level whose verdict is neither PASS nor OPEN fails the target, as does any own check. Every check runs, so that
# one failure does not hide another.
signoff: signoff-tile signoff-selector signoff-top
	@status=0; for level in knn_tile knn_selector knn_top; do \
		$(PYTHON) -c 'import json, sys; v = json.load(open(sys.argv[1]))["verdict"]; print(sys.argv[2], v); \
			sys.exit(v not in ("PASS", "OPEN"))' $(BUILD)/signoff/$$level/report.json $$level || status=1; \
	done; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; exit $$status

handoff: signoff
	$(MAKE) --no-print-directory handoff-views
