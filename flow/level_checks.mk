# Flat timing and SLVT share of both levels

# Each level's final netlist and SPEFs, as sign-off writes them. The top's
# can be read from another clone with FLAT_TOP_OUT=DIR.
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff
FLAT_ENGINE_OUT ?= $(SIGNOFF_OUT)/pce_engine
FLAT_TOP_OUT ?= $(SIGNOFF_OUT)/pce_top
FLAT_DIR = $(BUILD_DIR)/flat_timing
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
ENGINE_INSTANCES = u_engine_nw u_engine_ne u_engine_sw u_engine_se

# Least setup and hold slack in ps that each corner's sessions must show
FLAT_SETUP_MIN_SS ?= 0
FLAT_SETUP_MIN_FF ?= 0
FLAT_HOLD_MIN_SS ?= 0
FLAT_HOLD_MIN_FF ?= 0

# Cell views of a corner in every threshold voltage, and the SRAM views
flat_libs = $(foreach vt,L R SL,$(foreach group,$(CELL_GROUPS),$(firstword $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*)))) $(ENGINE_MACRO_LIBS)
flat_mode = $(word 1,$(subst _, ,$(notdir $(1))))
flat_corner = $(word 2,$(subst _, ,$(notdir $(1))))

# One session a level, mode and corner, in FLAT_DIR/LEVEL/MODE_CORNER. The
# verdict file holds the exit status, so that every session runs.
.PHONY: flat-force
$(FLAT_DIR)/%/verdict: export FLAT_MODE = $(call flat_mode,$*)
$(FLAT_DIR)/%/verdict: export FLAT_CORNER = $(call flat_corner,$*)
$(FLAT_DIR)/%/verdict: export FLAT_LIBS = $(call flat_libs,$(call flat_corner,$*))
$(FLAT_DIR)/%/verdict: export FLAT_REPORT_DIR = $(@D)
$(FLAT_DIR)/%/verdict: export FLAT_SETUP_MIN_PS = $(FLAT_SETUP_MIN_$(call flat_corner,$*))
$(FLAT_DIR)/%/verdict: export FLAT_HOLD_MIN_PS = $(FLAT_HOLD_MIN_$(call flat_corner,$*))
$(FLAT_DIR)/%/verdict: flat-force
	@echo "== flat timing, $*"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@bash $(TOOLS_DIR)/flat_timing.sh $(PROJECT_DIR)/scripts/flat_timing.tcl $(@D)/flat_timing.log; echo $$? > $@

# The partition alone, on its own netlist and SPEF
$(FLAT_DIR)/pce_engine/%/verdict: export FLAT_DESIGN = pce_engine
$(FLAT_DIR)/pce_engine/%/verdict: export FLAT_NETLISTS = $(FLAT_ENGINE_OUT)/layout/final.v
$(FLAT_DIR)/pce_engine/%/verdict: export FLAT_SPEF = $(FLAT_ENGINE_OUT)/parasitics/$(call flat_corner,$*).spef
$(FLAT_DIR)/pce_engine/%/verdict: export FLAT_BLOCK_SPEFS =
$(FLAT_DIR)/pce_engine/%/verdict: export FLAT_SDC = $(PROJECT_DIR)/constraints/pce_engine.$(call flat_mode,$*).sdc

# The top with its four partition copies, each with the partition's SPEF
$(FLAT_DIR)/pce_top/%/verdict: export FLAT_DESIGN = pce_top
$(FLAT_DIR)/pce_top/%/verdict: export FLAT_NETLISTS = $(FLAT_TOP_OUT)/layout/final.v $(FLAT_ENGINE_OUT)/layout/final.v
$(FLAT_DIR)/pce_top/%/verdict: export FLAT_SPEF = $(FLAT_TOP_OUT)/parasitics/$(call flat_corner,$*).spef
$(FLAT_DIR)/pce_top/%/verdict: export FLAT_BLOCK_SPEFS = $(foreach instance,$(ENGINE_INSTANCES),$(instance) $(FLAT_ENGINE_OUT)/parasitics/$(call flat_corner,$*).spef)
$(FLAT_DIR)/pce_top/%/verdict: export FLAT_SDC = $(PROJECT_DIR)/constraints/pce_top.$(call flat_mode,$*).sdc

# Summary lines of a level's sessions, failing if any session failed: $(1) level
define flat_verdicts
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  cat $(FLAT_DIR)/$(1)/$$run/summary.txt 2> /dev/null || echo "flat $(1) $$run: no summary"; \
	  [ "$$(cat $(FLAT_DIR)/$(1)/$$run/verdict)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "flat timing of $(1): $$(($(words $(FLAT_RUNS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: flat-timing flat-timing-engine flat-timing-faults flat-timing-top-faults vt-share vt-share-cases

# Four sessions a level; make -j4 runs them side by side
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/pce_top/$(run)/verdict)
	$(call flat_verdicts,pce_top)

flat-timing-engine: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/pce_engine/$(run)/verdict)
	$(call flat_verdicts,pce_engine)

# Deliberate faults in functional mode at SS, on the partition alone and on
# the top with its partition copies
flat-timing-faults: export FLAT_DESIGN = pce_engine
flat-timing-faults: export FLAT_NETLISTS = $(FLAT_ENGINE_OUT)/layout/final.v
flat-timing-faults: export FLAT_SPEF = $(FLAT_ENGINE_OUT)/parasitics/SS.spef
flat-timing-faults: export FLAT_BLOCK_SPEFS =
flat-timing-faults: export FLAT_SDC = $(PROJECT_DIR)/constraints/pce_engine.func.sdc
flat-timing-top-faults: export FLAT_DESIGN = pce_top
flat-timing-top-faults: export FLAT_NETLISTS = $(FLAT_TOP_OUT)/layout/final.v $(FLAT_ENGINE_OUT)/layout/final.v
flat-timing-top-faults: export FLAT_SPEF = $(FLAT_TOP_OUT)/parasitics/SS.spef
flat-timing-top-faults: export FLAT_BLOCK_SPEFS = $(foreach instance,$(ENGINE_INSTANCES),$(instance) $(FLAT_ENGINE_OUT)/parasitics/SS.spef)
flat-timing-top-faults: export FLAT_SDC = $(PROJECT_DIR)/constraints/pce_top.func.sdc
flat-timing-faults flat-timing-top-faults: export FLAT_MODE = func
flat-timing-faults flat-timing-top-faults: export FLAT_CORNER = SS
flat-timing-faults flat-timing-top-faults: export FLAT_LIBS = $(call flat_libs,SS)
flat-timing-faults flat-timing-top-faults: export FLAT_SETUP_MIN_PS = $(FLAT_SETUP_MIN_SS)
flat-timing-faults flat-timing-top-faults: export FLAT_HOLD_MIN_PS = $(FLAT_HOLD_MIN_SS)
flat-timing-faults flat-timing-top-faults:
	@echo "== faults that flat timing must catch, $(FLAT_DESIGN)"
	python3 $(PROJECT_DIR)/tests/faults/flat_timing_faults.py --work $(FLAT_DIR)/faults/$(FLAT_DESIGN) \
	  --runner $(TOOLS_DIR)/flat_timing.sh --script $(PROJECT_DIR)/scripts/flat_timing.tcl

# SLVT share of each level and of the whole, from netlists or DEFs. Until the
# top is routed, VT_TOP can name its placed DEF.
VT_TOP ?= $(FLAT_TOP_OUT)/layout/final.v
VT_ENGINE ?= $(FLAT_ENGINE_OUT)/layout/final.v
VT_DIR = $(BUILD_DIR)/vt_share
VT_CASES = $(PROJECT_DIR)/tests/cases

vt-share:
	@echo "== SLVT share of every level"
	python3 $(PROJECT_DIR)/scripts/vt_share.py --level pce_top $(VT_TOP) --level pce_engine $(VT_ENGINE)

# Run the check on a small case: $(1) case, $(2) expected exit status,
# $(3) a line the output must hold, $(4) levels
define vt_case
	@python3 $(PROJECT_DIR)/scripts/vt_share.py $(4) > $(VT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq $(2) ] && grep -q "$(3)" $(VT_DIR)/$(1).log; then \
	  echo "PASS $(1): exit $$status, \"$(3)\"" | tee -a $(VT_DIR)/verdicts; \
	else \
	  echo "FAIL $(1): exit $$status, expected $(2) with \"$(3)\"" | tee -a $(VT_DIR)/verdicts; \
	  cat $(VT_DIR)/$(1).log; \
	fi
endef

vt-share-cases:
	@echo "== SLVT share check on its small cases"
	@rm -rf $(VT_DIR)
	@mkdir -p $(VT_DIR)
	$(call vt_case,partition_alone,0,PASS  vt_partition: SLVT 20.0%,--level vt_partition $(VT_CASES)/vt_partition.v)
	$(call vt_case,too_many_slvt,1,FAIL  vt_slvt_heavy: SLVT 40.0%,--level vt_slvt_heavy $(VT_CASES)/vt_slvt_heavy.v)
	$(call vt_case,top_over_total_under,1,FAIL  vt_top: SLVT 50.0%,--level vt_top $(VT_CASES)/vt_top.v --level vt_partition $(VT_CASES)/vt_partition.v)
	$(call vt_case,unknown_cell,1,unknown masters,--level vt_unknown_cell $(VT_CASES)/vt_unknown_cell.v)
	$(call vt_case,unparsed_statement,1,not understood,--level vt_unparsed $(VT_CASES)/vt_unparsed.v)
	@passed=$$(grep -c "^PASS" $(VT_DIR)/verdicts); failed=$$(grep -c "^FAIL" $(VT_DIR)/verdicts); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
