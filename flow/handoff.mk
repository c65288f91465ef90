# Hand-off views of every level
HANDOFF_DIR = $(BUILD_DIR)/handoff
.PHONY: handoff
handoff: engine-route top-route
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/pce_engine $(HANDOFF_DIR)/pce_top
	cp $(ENGINE_DIR)/final.gds $(ENGINE_DIR)/final.v $(ENGINE_DIR)/abstract/pce_engine.lef $(ENGINE_DIR)/abstract/pce_engine_*.lib $(HANDOFF_DIR)/pce_engine/
	cp $(ENGINE_RESULTS)/6_final.spef $(HANDOFF_DIR)/pce_engine/pce_engine.spef
	cp constraints/pce_engine.func.sdc constraints/pce_engine.shift.sdc $(HANDOFF_DIR)/pce_engine/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(HANDOFF_DIR)/pce_top/
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/pce_top/pce_top.spef
	cp constraints/pce_top.func.sdc constraints/pce_top.shift.sdc $(HANDOFF_DIR)/pce_top/
	@echo "hand-off views in $(HANDOFF_DIR)"

