# Own checks of the metal-only ECO

# The metal top's signed-off layout with the compact partition's. The
# placed-DEF checks stay the compact top's, since the ECO moves no cell.
METAL_TOP_OUT = $(BUILD_DIR)/signoff/$(METAL_LEVEL)
METAL_CHECK_DIR = $(BUILD_DIR)/metal_checks
METAL_FAULT_DIR = $(BUILD_DIR)/metal_faults
METAL_FLAT = FLAT_DIR=$(BUILD_DIR)/flat_timing_metal FLAT_ENGINE_OUT=$(COMPACT_ENGINE_OUT) FLAT_TOP_OUT=$(METAL_TOP_OUT) \
  $(COMPACT_FLAT_TARGETS)
METAL_TOP_NETLISTS = $(METAL_TOP_OUT)/layout/final.v $(COMPACT_ENGINE_OUT)/layout/final.v

# Spares that the ECO took, which the floorplan check lets drive logic
METAL_USED_SPARES = $(METAL_DIR)/used_spares.txt
METAL_TOP_FLOORPLAN = $(COMPACT_TOP_FLOORPLAN) --def $(METAL_DIR)/final.def --used-spares $(METAL_USED_SPARES)

.PHONY: signoff-metal-own metal-checks metal-faults
signoff-metal-own:
	$(COMPACT_SUB_MAKE) VARIANT=compact -k metal-checks metal-faults

metal-checks: COMPACT_FAULT_DIR = $(METAL_CHECK_DIR)
metal-checks: $(METAL_FINAL)
	@rm -rf $(METAL_CHECK_DIR)
	@mkdir -p $(METAL_CHECK_DIR)
	grep -E "^[A-Za-z]+[_a-z0-9]* +spare_" $(METAL_DIR)/eco_record.txt | awk '{print $$2}' > $(METAL_USED_SPARES)
	$(call compact_run,$(METAL_CHECK_DIR),xcheck,$(COMPACT_SUB_MAKE) xcheck-metal XCHECK_DIR=$(BUILD_DIR)/xcheck_metal)
	$(call compact_run,$(METAL_CHECK_DIR),scan_shift_top,$(COMPACT_SUB_MAKE) scan-shift SCAN_DIR=$(BUILD_DIR)/scan_shift_metal \
	  SCAN_TOP=pce_top SCAN_NETLISTS="$(METAL_TOP_NETLISTS)")
	$(call compact_run,$(METAL_CHECK_DIR),flat_timing,$(COMPACT_SUB_MAKE) -j4 flat-timing $(METAL_FLAT))
	$(call compact_run,$(METAL_CHECK_DIR),vt_share,$(COMPACT_SUB_MAKE) vt-share \
	  VT_ENGINE=$(COMPACT_ENGINE_OUT)/layout/final.v VT_TOP=$(METAL_TOP_OUT)/layout/final.v)
	$(call compact_run,$(METAL_CHECK_DIR),top_floorplan_final,$(METAL_TOP_FLOORPLAN))
	@echo "== own checks of the metal-only ECO"
	@cat $(METAL_CHECK_DIR)/verdicts
	$(call compact_total,$(METAL_CHECK_DIR)/verdicts)

# The same checks on planted faults in the metal top's sources and layout
metal-faults: COMPACT_FAULT_DIR = $(METAL_FAULT_DIR)
metal-faults: $(METAL_FINAL)
	@rm -rf $(METAL_FAULT_DIR)
	@mkdir -p $(METAL_FAULT_DIR)
	grep -E "^[A-Za-z]+[_a-z0-9]* +spare_" $(METAL_DIR)/eco_record.txt | awk '{print $$2}' > $(METAL_USED_SPARES)
	$(call compact_run,$(METAL_FAULT_DIR),xcheck,$(COMPACT_SUB_MAKE) eco-metal-tree && XCHECK_SOURCES=$(ECO_METAL_SRC) \
	  $(COMPACT_SUB_MAKE) xcheck-faults XCHECK_DIR=$(BUILD_DIR)/xcheck_metal)
	$(call compact_fault,scan_enable_tied,python3 $(PROJECT_DIR)/tests/faults/netlist_faults.py scan_enable_tied \
	  $(METAL_TOP_OUT)/layout/final.v $(METAL_FAULT_DIR)/scan_enable_tied.v && \
	  $(COMPACT_SUB_MAKE) scan-shift SCAN_DIR=$(METAL_FAULT_DIR)/scan_enable_tied SCAN_TOP=pce_top \
	  SCAN_NETLISTS="$(METAL_FAULT_DIR)/scan_enable_tied.v $(COMPACT_ENGINE_OUT)/layout/final.v",bits wrong)
	$(call compact_fault,slvt_heavy,python3 $(PROJECT_DIR)/tests/faults/netlist_faults.py slvt_heavy \
	  $(METAL_TOP_OUT)/layout/final.v $(METAL_FAULT_DIR)/slvt_heavy.v && \
	  $(COMPACT_SUB_MAKE) vt-share VT_ENGINE=$(COMPACT_ENGINE_OUT)/layout/final.v VT_TOP=$(METAL_FAULT_DIR)/slvt_heavy.v,FAIL  pce_top: SLVT)
	$(call compact_run,$(METAL_FAULT_DIR),flat_timing_top,$(COMPACT_SUB_MAKE) flat-timing-top-faults $(METAL_FLAT))
	$(call compact_run,$(METAL_FAULT_DIR),top_floorplan,openroad -python -exit $(PROJECT_DIR)/tests/cases/top_floorplan_faults.py \
	  --work $(METAL_FAULT_DIR)/top_floorplan --config $(PROJECT_DIR)/flow/$(COMPACT_TOP)/config.mk \
	  --def $(METAL_DIR)/final.def --goals $(PROJECT_DIR)/signoff/$(COMPACT_TOP).toml --spine-pins \
	  --used-spares $(METAL_USED_SPARES) --lef $(COMPACT_TOP_LEFS))
	@echo "== faults of the metal-only ECO's own checks"
	@cat $(METAL_FAULT_DIR)/verdicts
	$(call compact_total,$(METAL_FAULT_DIR)/verdicts)
