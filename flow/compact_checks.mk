# Own checks of the compact derivative and of its low-power revision

# The checks run on one version: compact, or lowpower for the revision
OWN_VERSION ?= compact
COMPACT_ENGINE = pce_engine_$(OWN_VERSION)
COMPACT_TOP = pce_top_$(OWN_VERSION)
COMPACT_ENGINE_DIR = $(BUILD_DIR)/$(COMPACT_ENGINE)
COMPACT_TOP_DIR = $(BUILD_DIR)/$(COMPACT_TOP)
COMPACT_ENGINE_OUT = $(BUILD_DIR)/signoff/$(COMPACT_ENGINE)
COMPACT_TOP_OUT = $(BUILD_DIR)/signoff/$(COMPACT_TOP)
COMPACT_CHECK_DIR = $(BUILD_DIR)/$(OWN_VERSION)_checks
COMPACT_FAULT_DIR = $(BUILD_DIR)/$(OWN_VERSION)_faults

# Targets of the derivative that its flow settings do not carry: 52%
# utilization of the routed partition to within a point, setup at SS and
# hold at FF in flat timing. The placed partition keeps the released window,
# since its clock tree and hold buffers are still to come.
# The revision keeps the derivative's outline and loses hold buffers, so its
# routed utilization is only held below the derivative's.
COMPACT_UTILIZATION = $(OWN_UTILIZATION_$(OWN_VERSION))
OWN_UTILIZATION_compact = 51 53
OWN_UTILIZATION_lowpower = 45 53
COMPACT_FLAT_TARGETS = FLAT_SETUP_MIN_SS=30 FLAT_HOLD_MIN_FF=15

COMPACT_SUB_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile
COMPACT_ENGINE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
COMPACT_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(COMPACT_ENGINE_DIR)/abstract/pce_engine.lef

COMPACT_ENGINE_FLOORPLAN = python3 $(PROJECT_DIR)/scripts/check_floorplan.py \
  --config $(PROJECT_DIR)/flow/$(COMPACT_ENGINE)/config.mk --goals $(PROJECT_DIR)/signoff/$(COMPACT_ENGINE).toml \
  --lef $(COMPACT_ENGINE_LEFS)
COMPACT_TOP_FLOORPLAN = openroad -python -exit $(PROJECT_DIR)/scripts/check_top_floorplan.py \
  --config $(PROJECT_DIR)/flow/$(COMPACT_TOP)/config.mk --goals $(PROJECT_DIR)/signoff/$(COMPACT_TOP).toml \
  --spine-pins --lef $(COMPACT_TOP_LEFS) $(OWN_HELD_$(OWN_VERSION))

# The revision's top finds its held spine section from its own global route
OWN_HELD_lowpower = --held-file $(COMPACT_TOP_DIR)/orfs/results/asap7/pce_top/base/spare_held.txt

# The revision drops in for the derivative: outline, pins, pin order and
# block places against the derivative's routed layouts
DROPIN_ENGINE = python3 $(PROJECT_DIR)/scripts/dropin_check.py --base $(BUILD_DIR)/pce_engine_compact/final.def --macros 'fakeram*'
DROPIN_TOP = python3 $(PROJECT_DIR)/scripts/dropin_check.py --base $(BUILD_DIR)/pce_top_compact/final.def --macros pce_engine

COMPACT_FLAT = FLAT_DIR=$(BUILD_DIR)/flat_timing_$(OWN_VERSION) FLAT_ENGINE_OUT=$(COMPACT_ENGINE_OUT) FLAT_TOP_OUT=$(COMPACT_TOP_OUT) \
  $(COMPACT_FLAT_TARGETS)

# Sources of each version, which the four-state check reads
OWN_XCHECK_compact = xcheck-eco
OWN_XCHECK_lowpower = xcheck-power
OWN_TREE_compact = eco-tree
OWN_TREE_lowpower = eco-power-tree
OWN_SOURCES_compact = $(ECO_SRC)
OWN_SOURCES_lowpower = $(ECO_POWER_SRC)

# Run one check into its log and keep its verdict, so that every check
# runs: $(1) folder, $(2) name, $(3) command
define compact_run
	@echo "== $(2)"
	@$(3) > $(1)/$(2).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|note|flat |scan (shift|trace): (PASS|FAIL)|xcheck: (PASS|FAIL|fault)|[0-9]+ (passed|failed)|all floorplan)" \
	  $(1)/$(2).log | grep -v "^PASS  \(chain\|bank\)" | tail -40; \
	if [ $$status -eq 0 ]; then echo "PASS $(2)" >> $(1)/verdicts; \
	else echo "FAIL $(2): exit $$status, log $(1)/$(2).log" | tee -a $(1)/verdicts; fi
endef

# Run a check on a planted fault, which must fail with the given line:
# $(1) name, $(2) command, $(3) line
define compact_fault
	@echo "== fault $(1), expecting '$(3)'"
	@$(2) > $(COMPACT_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF -- "$(3)" $(COMPACT_FAULT_DIR)/$(1).log; then \
	  echo "PASS $(1): exit $$status with '$(3)'" | tee -a $(COMPACT_FAULT_DIR)/verdicts; \
	else \
	  tail -20 $(COMPACT_FAULT_DIR)/$(1).log; \
	  echo "FAIL $(1): exit $$status, '$(3)' not seen, log $(COMPACT_FAULT_DIR)/$(1).log" | tee -a $(COMPACT_FAULT_DIR)/verdicts; \
	fi
endef

# Total of a verdict file, failing on any failure or on none run: $(1) file
define compact_total
	@passed=$$(grep -c "^PASS" $(1)); failed=$$(grep -c "^FAIL" $(1)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: signoff-compact-own compact-checks compact-faults

signoff-compact-own: signoff-top
	$(COMPACT_SUB_MAKE) -k compact-checks compact-faults

# The checks on the derivative's signed-off layouts and its placed DEFs,
# which make signoff does not write by itself. They are made with
# VARIANT=compact only. The four-state check runs on the parity ECO's
# sources, which are the derivative's RTL.
COMPACT_PLACED = $(COMPACT_ENGINE_DIR)/placed.def $(COMPACT_TOP_DIR)/placed.def

compact-checks: $(COMPACT_PLACED)
	@rm -rf $(COMPACT_CHECK_DIR)
	@mkdir -p $(COMPACT_CHECK_DIR)
	$(call compact_run,$(COMPACT_CHECK_DIR),xcheck,$(COMPACT_SUB_MAKE) $(OWN_XCHECK_$(OWN_VERSION)) XCHECK_DIR=$(BUILD_DIR)/xcheck_$(OWN_VERSION))
	$(call compact_run,$(COMPACT_CHECK_DIR),scan_shift_engine,$(COMPACT_SUB_MAKE) scan-shift SCAN_DIR=$(BUILD_DIR)/scan_shift_$(OWN_VERSION) \
	  SCAN_TOP=pce_engine SCAN_NETLISTS=$(COMPACT_ENGINE_OUT)/layout/final.v)
	$(call compact_run,$(COMPACT_CHECK_DIR),scan_shift_top,$(COMPACT_SUB_MAKE) scan-shift SCAN_DIR=$(BUILD_DIR)/scan_shift_$(OWN_VERSION) \
	  SCAN_TOP=pce_top SCAN_NETLISTS="$(COMPACT_TOP_OUT)/layout/final.v $(COMPACT_ENGINE_OUT)/layout/final.v")
	$(call compact_run,$(COMPACT_CHECK_DIR),flat_timing,$(COMPACT_SUB_MAKE) -j4 flat-timing $(COMPACT_FLAT))
	$(call compact_run,$(COMPACT_CHECK_DIR),vt_share,$(COMPACT_SUB_MAKE) vt-share \
	  VT_ENGINE=$(COMPACT_ENGINE_OUT)/layout/final.v VT_TOP=$(COMPACT_TOP_OUT)/layout/final.v)
	$(call compact_run,$(COMPACT_CHECK_DIR),engine_floorplan_placed,$(COMPACT_ENGINE_FLOORPLAN) --def $(COMPACT_ENGINE_DIR)/placed.def)
	$(call compact_run,$(COMPACT_CHECK_DIR),engine_floorplan_final,$(COMPACT_ENGINE_FLOORPLAN) --def $(COMPACT_ENGINE_DIR)/final.def \
	  --utilization $(COMPACT_UTILIZATION))
	$(call compact_run,$(COMPACT_CHECK_DIR),top_floorplan_placed,$(COMPACT_TOP_FLOORPLAN) --def $(COMPACT_TOP_DIR)/placed.def)
	$(call compact_run,$(COMPACT_CHECK_DIR),top_floorplan_final,$(COMPACT_TOP_FLOORPLAN) --def $(COMPACT_TOP_DIR)/final.def)
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_CHECK_DIR),linerate_bench,$(COMPACT_SUB_MAKE) linerate-bench))
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_CHECK_DIR),sram_read_check,$(COMPACT_SUB_MAKE) sram-read-check))
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_CHECK_DIR),dropin_engine,$(DROPIN_ENGINE) --def $(COMPACT_ENGINE_DIR)/final.def))
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_CHECK_DIR),dropin_top,$(DROPIN_TOP) --def $(COMPACT_TOP_DIR)/final.def))
	@echo "== own checks of $(OWN_VERSION)"
	@cat $(COMPACT_CHECK_DIR)/verdicts
	$(call compact_total,$(COMPACT_CHECK_DIR)/verdicts)

# The same checks on planted faults in the derivative's layouts and sources
compact-faults: $(COMPACT_PLACED)
	@rm -rf $(COMPACT_FAULT_DIR)
	@mkdir -p $(COMPACT_FAULT_DIR)
	$(call compact_run,$(COMPACT_FAULT_DIR),xcheck,$(COMPACT_SUB_MAKE) $(OWN_TREE_$(OWN_VERSION)) && XCHECK_SOURCES=$(OWN_SOURCES_$(OWN_VERSION)) \
	  $(COMPACT_SUB_MAKE) xcheck-faults XCHECK_DIR=$(BUILD_DIR)/xcheck_$(OWN_VERSION))
	$(call compact_fault,scan_enable_tied,python3 $(PROJECT_DIR)/tests/faults/netlist_faults.py scan_enable_tied \
	  $(COMPACT_ENGINE_OUT)/layout/final.v $(COMPACT_FAULT_DIR)/scan_enable_tied.v && \
	  $(COMPACT_SUB_MAKE) scan-shift SCAN_DIR=$(COMPACT_FAULT_DIR)/scan_enable_tied SCAN_TOP=pce_engine \
	  SCAN_NETLISTS=$(COMPACT_FAULT_DIR)/scan_enable_tied.v,bits wrong)
	$(call compact_fault,scan_in_cut,python3 $(PROJECT_DIR)/tests/faults/netlist_faults.py scan_in_cut \
	  $(COMPACT_ENGINE_OUT)/layout/final.v $(COMPACT_FAULT_DIR)/scan_in_cut.v && \
	  $(COMPACT_SUB_MAKE) scan-shift SCAN_DIR=$(COMPACT_FAULT_DIR)/scan_in_cut SCAN_TOP=pce_top \
	  SCAN_NETLISTS="$(COMPACT_TOP_OUT)/layout/final.v $(COMPACT_FAULT_DIR)/scan_in_cut.v",scan trace: FAIL)
	$(call compact_fault,slvt_heavy,python3 $(PROJECT_DIR)/tests/faults/netlist_faults.py slvt_heavy \
	  $(COMPACT_ENGINE_OUT)/layout/final.v $(COMPACT_FAULT_DIR)/slvt_heavy.v && \
	  $(COMPACT_SUB_MAKE) vt-share VT_ENGINE=$(COMPACT_FAULT_DIR)/slvt_heavy.v VT_TOP=$(COMPACT_TOP_OUT)/layout/final.v,FAIL  pce_engine: SLVT)
	$(call compact_run,$(COMPACT_FAULT_DIR),flat_timing_engine,$(COMPACT_SUB_MAKE) flat-timing-faults $(COMPACT_FLAT))
	$(call compact_run,$(COMPACT_FAULT_DIR),flat_timing_top,$(COMPACT_SUB_MAKE) flat-timing-top-faults $(COMPACT_FLAT))
	$(call compact_run,$(COMPACT_FAULT_DIR),engine_floorplan,openroad -python -exit $(PROJECT_DIR)/tests/cases/engine_floorplan_faults.py \
	  --work $(COMPACT_FAULT_DIR)/engine_floorplan --config $(PROJECT_DIR)/flow/$(COMPACT_ENGINE)/config.mk \
	  --def $(COMPACT_ENGINE_DIR)/placed.def --goals $(PROJECT_DIR)/signoff/$(COMPACT_ENGINE).toml \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(COMPACT_ENGINE_LEFS))
	$(call compact_run,$(COMPACT_FAULT_DIR),top_floorplan,openroad -python -exit $(PROJECT_DIR)/tests/cases/top_floorplan_faults.py \
	  --work $(COMPACT_FAULT_DIR)/top_floorplan --config $(PROJECT_DIR)/flow/$(COMPACT_TOP)/config.mk \
	  --def $(COMPACT_TOP_DIR)/placed.def --goals $(PROJECT_DIR)/signoff/$(COMPACT_TOP).toml --spine-pins \
	  --lef $(COMPACT_TOP_LEFS) $(OWN_HELD_$(OWN_VERSION)))
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_FAULT_DIR),linerate,$(COMPACT_SUB_MAKE) linerate-faults))
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_FAULT_DIR),sram_read_check,$(COMPACT_SUB_MAKE) sram-read-check-faults))
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_FAULT_DIR),dropin_engine,python3 $(PROJECT_DIR)/tests/faults/dropin_faults.py \
	  --def $(BUILD_DIR)/pce_engine_compact/final.def --work $(COMPACT_FAULT_DIR)/dropin_engine --macros 'fakeram*'))
	$(if $(filter lowpower,$(OWN_VERSION)),$(call compact_run,$(COMPACT_FAULT_DIR),dropin_top,python3 $(PROJECT_DIR)/tests/faults/dropin_faults.py \
	  --def $(BUILD_DIR)/pce_top_compact/final.def --work $(COMPACT_FAULT_DIR)/dropin_top --macros pce_engine))
	@echo "== faults of the own checks of $(OWN_VERSION)"
	@cat $(COMPACT_FAULT_DIR)/verdicts
	$(call compact_total,$(COMPACT_FAULT_DIR)/verdicts)
