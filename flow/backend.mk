.PHONY: cts-tile route-tile final-tile gds-tile report-tile signoff-tile abstract-final-tile
.PHONY: cts-selector route-selector final-selector gds-selector report-selector signoff-selector abstract-final-selector

# BACK-END STAGES
# The same checkpoint convention as the front end. From the clock tree on, each session loads SS and FF together.
$(eval $(call stage,cts,5_place.odb,6_1_cts.odb,flow/corners.tcl))
$(eval $(call stage,global_route,6_1_cts.odb,6_2_grt.odb,flow/corners.tcl))
$(eval $(call stage,route,6_2_grt.odb,6_3_route.odb,flow/corners.tcl))
$(eval $(call stage,finish,6_3_route.odb,6_final.odb,flow/corners.tcl))
$(eval $(call stage,report,6_final.odb,6_report.timing,flow/corners.tcl))

# STREAM
# The DEF is written beside the final database, and each fake SRAM stays an empty cell because the kit has no layout
# for it.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/gds.py
	@echo "== gds $*"
	cd $(@D) && klayout -zz -r $(FLOW_DIR)/gds.py -rd design=$* -rd def_file=6_final.def \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=6_final.gds \
		-rd lef_files="$(CELL_LEFS) $(foreach m,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(m).lef)" \
		-rd gds_files="$(CELL_GDS)" > 6_final_gds.log 2>&1 || (cat 6_final_gds.log; exit 1)
	@tail -1 $(@D)/6_final_gds.log

# ABSTRACTS OF THE ROUTED PARTITION
# The same views as from placement, now with the built tree and extracted parasitics, one session a corner.
$(BUILD)/%/abstract_final.done: $(BUILD)/%/6_final.odb flow/abstract_final.tcl flow/platform.tcl
	@echo "== abstract of the routed $*"
	cd $(@D) && for corner in ss ff tt; do \
		LEVEL=$* INPUT=6_final.odb CORNER=$$corner ROOT=$(CURDIR) MACROS="$(MACROS_$*)" PARTITIONS="" \
		openroad -no_init -exit -threads $(THREADS) -log abstract_final_$$corner.log $(FLOW_DIR)/abstract_final.tcl \
		|| exit 1; \
	done
	touch $@

# SIGN-OFF
$(BUILD)/signoff/%/report.json: $(BUILD)/%/6_final.gds FORCE
	signoff run signoff/$*.toml -j $(THREADS) --out $(BUILD)/signoff/$* || true

# LEVELS
cts-tile: $(BUILD)/knn_tile/6_1_cts.odb
route-tile: $(BUILD)/knn_tile/6_3_route.odb
final-tile: $(BUILD)/knn_tile/6_final.odb
gds-tile: $(BUILD)/knn_tile/6_final.gds
report-tile: $(BUILD)/knn_tile/6_report.timing
signoff-tile: $(BUILD)/signoff/knn_tile/report.json
abstract-final-tile: $(BUILD)/knn_tile/abstract_final.done
cts-selector: $(BUILD)/knn_selector/6_1_cts.odb
route-selector: $(BUILD)/knn_selector/6_3_route.odb
final-selector: $(BUILD)/knn_selector/6_final.odb
gds-selector: $(BUILD)/knn_selector/6_final.gds
report-selector: $(BUILD)/knn_selector/6_report.timing
signoff-selector: $(BUILD)/signoff/knn_selector/report.json
abstract-final-selector: $(BUILD)/knn_selector/abstract_final.done
