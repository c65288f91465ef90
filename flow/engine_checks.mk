# Faults that the partition floorplan check must catch

.PHONY: engine-check-faults
engine-check-faults: $(ENGINE_PLACED)
	@echo "== faults that the partition floorplan check must catch"
	openroad -python -exit $(PROJECT_DIR)/tests/cases/engine_floorplan_faults.py --work $(ENGINE_DIR)/faults \
	  --config $(ENGINE_CONFIG_MK) --def $(ENGINE_PLACED) $(ENGINE_CHECK_OPTIONS) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
