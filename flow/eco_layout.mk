# Parity ECO of the engine partition

ECO_DIR = $(BUILD_DIR)/pce_engine_eco
ECO_NETLIST = $(ECO_DIR)/synth.v
ECO_STAGE = $(PROJECT_DIR)/flow/pce_engine_eco
ECO_ABSTRACT = $(ECO_DIR)/abstract
TOP_ECO_DIR = $(BUILD_DIR)/pce_top_eco

# Each stage reads a stamp of the sha256 of its inputs and settings, which is
# rewritten only when they differ, so a stage is redone when their content
# changes and not their dates. The frozen builds and the patched sources are
# order-only prerequisites of the stamps: $(1) stamp, $(2) input files,
# $(3) settings text
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo "$(3)" | sha256sum; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "== inputs of $(notdir $(basename $(1))) changed"; fi
endef

.PHONY: eco-inputs
eco-inputs:

# Synthesis of the patched partition with the frozen settings
ECO_SYNTH_INPUTS = $(ECO_ENGINE_RTL) $(PROJECT_DIR)/constraints/pce_engine.func.sdc $(PROJECT_DIR)/constraints/pce_engine.flow.sdc $(TOOLS_DIR)/synth.tcl
ECO_SYNTH_SETTINGS = $(ENGINE_CELL_LIBS) $(ENGINE_MACRO_LIBS) $(ENGINE_DONT_USE)
$(ECO_DIR)/synth.sha256: eco-inputs | engine-synth eco-tree
	@test -n "$(strip $(ECO_ENGINE_RTL))" || { echo "ECO_ENGINE_RTL names no sources: make eco-tree gives them"; exit 1; }
	$(call content_stamp,$@,$(ECO_SYNTH_INPUTS),$(ECO_SYNTH_SETTINGS))

$(ECO_NETLIST): export DESIGN_NAME = pce_engine
$(ECO_NETLIST): export SYNTH_RESULTS = $(ECO_DIR)
$(ECO_NETLIST): export PLATFORM_DIR := $(PLATFORM_DIR)
$(ECO_NETLIST): export SYNTH_CELL_LIBS = $(ENGINE_CELL_LIBS)
$(ECO_NETLIST): export SYNTH_MACRO_LIBS = $(ENGINE_MACRO_LIBS)
$(ECO_NETLIST): export SYNTH_DONT_USE = $(filter-out ICG*,$(ENGINE_DONT_USE))
$(ECO_NETLIST): export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(ECO_NETLIST): export SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(ECO_NETLIST): export SYNTH_RTL = $(ECO_ENGINE_RTL)
$(ECO_NETLIST): export SYNTH_SDC = $(PROJECT_DIR)/constraints/pce_engine.flow.sdc
$(ECO_NETLIST): export SYNTH_RESETS = rst_n
$(ECO_NETLIST): export SIGNOFF_SDC_DIR = /opt/signoff
$(ECO_NETLIST): $(ECO_DIR)/synth.sha256
	@echo "== synthesis of the patched pce_engine"
	$(call run_synthesis,$(ECO_DIR),$(ECO_DIR)/synth.log)
	@echo "== register names of the patched and the frozen netlist"
	grep -v -e '^#' -e '^$$' $(ENGINE_DIR)/synth_registers.tsv | cut -f3 | sort > $(ECO_DIR)/registers.frozen
	grep -v -e '^#' -e '^$$' $(ECO_DIR)/synth_registers.tsv | cut -f3 | sort > $(ECO_DIR)/registers.patched
	diff $(ECO_DIR)/registers.frozen $(ECO_DIR)/registers.patched > $(ECO_DIR)/registers.diff || { head -20 $(ECO_DIR)/registers.diff; echo "the patched netlist names its registers otherwise than the frozen one"; rm -f $@; exit 1; }
	@echo "$$(wc -l < $(ECO_DIR)/registers.patched) registers, named as in the frozen netlist"

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ECO stage on the frozen routed database, with the frozen flow's corners,
# layers, cells and repair margins
ECO_FILL_CELLS = $(foreach vt,L R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_LAYOUT_INPUTS = $(ENGINE_DIR)/final.odb $(ECO_STAGE)/eco.tcl $(ECO_STAGE)/timing.tcl $(PROJECT_DIR)/flow/common/rc.tcl \
                    $(PROJECT_DIR)/constraints/pce_engine.flow.sdc $(PROJECT_DIR)/constraints/pce_engine.func.sdc

$(ECO_DIR)/final.odb: export PLATFORM_DIR := $(PLATFORM_DIR)
$(ECO_DIR)/final.odb: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(ECO_DIR)/final.odb: export ECO_OUT = $(ECO_DIR)/reports
$(ECO_DIR)/final.odb: export ECO_FROZEN_ODB = $(ENGINE_DIR)/final.odb
$(ECO_DIR)/final.odb: export ECO_ODB = $(ECO_DIR)/final.odb
$(ECO_DIR)/final.odb: export ECO_DEF = $(ECO_DIR)/final.def
$(ECO_DIR)/final.odb: export ECO_VERILOG = $(ECO_DIR)/final.v
$(ECO_DIR)/final.odb: export ECO_SLOW_LIBS = $(call engine_corner_libs,SS)
$(ECO_DIR)/final.odb: export ECO_FAST_LIBS = $(call engine_corner_libs,FF)
$(ECO_DIR)/final.odb: export ECO_RC_TCL = $(PROJECT_DIR)/flow/common/rc.tcl
$(ECO_DIR)/final.odb: export ECO_FLOW_SDC = $(PROJECT_DIR)/constraints/pce_engine.flow.sdc
$(ECO_DIR)/final.odb: export ECO_DONT_USE = $(ENGINE_DONT_USE)
$(ECO_DIR)/final.odb: export ECO_SIGNAL_LAYERS = M2-M6
$(ECO_DIR)/final.odb: export ECO_CLOCK_LAYERS = M4-M6
$(ECO_DIR)/final.odb: export ECO_LAYER_ADJUSTMENT = 0.25
$(ECO_DIR)/final.odb: export ECO_SETUP_MARGIN = 10
$(ECO_DIR)/final.odb: export ECO_HOLD_MARGIN = 15
$(ECO_DIR)/final.odb: export ECO_FILL_CELLS := $(ECO_FILL_CELLS)
$(ECO_DIR)/final.odb: export TIMING_SDC = $(PROJECT_DIR)/constraints/pce_engine.func.sdc

$(ECO_DIR)/layout.sha256: eco-inputs | engine-route eco-tree
	$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS),$(call engine_corner_libs,SS) $(call engine_corner_libs,FF) $(ENGINE_DONT_USE) $(ECO_FILL_CELLS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/layout.sha256
	@echo "== parity ECO on the frozen routed pce_engine"
	mkdir -p $(ECO_DIR)/reports
	$(call run_layout_script,$(ECO_STAGE)/eco.tcl,$(ECO_DIR)/eco.log)
	cat $(ECO_DIR)/reports/eco_report.txt
	@echo "== functional timing of the frozen and the ECO partition"
	TIMING_ODB=$(ENGINE_DIR)/final.odb TIMING_LABEL=frozen TIMING_SPEF=$(ECO_DIR)/reports/timing_frozen.spef TIMING_REPORT=$(ECO_DIR)/reports/timing_frozen.txt \
	  $(call run_layout_script,$(ECO_STAGE)/timing.tcl,$(ECO_DIR)/reports/timing_frozen.log)
	TIMING_ODB=$(ECO_DIR)/final.odb TIMING_LABEL=ECO TIMING_SPEF=$(ECO_DIR)/reports/timing_eco.spef TIMING_REPORT=$(ECO_DIR)/reports/timing_eco.txt \
	  $(call run_layout_script,$(ECO_STAGE)/timing.tcl,$(ECO_DIR)/reports/timing_eco.log)
	head -q -n 1 $(ECO_DIR)/reports/timing_frozen.txt $(ECO_DIR)/reports/timing_eco.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb ;

# GDS through the stock flow's merge, as the frozen partition's, in a flow
# variant of its own that starts from the ECO's DEF
ECO_WORK = $(ECO_DIR)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/pce_engine/eco
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pce_engine/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
  $(ORFS_TOOLS) DONT_USE_CELLS="$(ENGINE_DONT_USE)"

$(ECO_DIR)/gds.sha256: eco-inputs | $(ECO_DIR)/final.odb
	$(call content_stamp,$@,$(ECO_DIR)/final.def $(PROJECT_DIR)/flow/pce_engine/config.mk,$(FLOW_HOME))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sha256
	@echo "== GDS of the ECO pce_engine"
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/pce_engine/eco $(ECO_WORK)/reports/asap7/pce_engine/eco
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_DIR)/final.def $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# Views of the ECO partition for the top, each corner in a session of its own
ECO_VIEWS = $(ECO_ABSTRACT)/pce_engine.lef $(foreach corner,slow typical fast,$(ECO_ABSTRACT)/pce_engine_$(corner).lib)

$(ECO_DIR)/views.sha256: eco-inputs | $(ECO_DIR)/final.odb
	$(call content_stamp,$@,$(ECO_DIR)/final.odb $(PROJECT_DIR)/flow/common/abstract.tcl $(PROJECT_DIR)/constraints/pce_engine.func.sdc,$(foreach corner,SS TT FF,$(call engine_corner_libs,$(corner))))

$(ECO_ABSTRACT)/pce_engine_%.lib: export DESIGN_NAME = pce_engine
$(ECO_ABSTRACT)/pce_engine_%.lib: export PLATFORM_DIR := $(PLATFORM_DIR)
$(ECO_ABSTRACT)/pce_engine_%.lib: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(ECO_ABSTRACT)/pce_engine_%.lib: export ODB_FILE = $(ECO_DIR)/final.odb
$(ECO_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_SDC = $(PROJECT_DIR)/constraints/pce_engine.func.sdc
$(ECO_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_LIBS = $(call engine_corner_libs,$(ENGINE_CORNER_$*))
$(ECO_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_NAME = pce_engine_$*
$(ECO_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_LIB = $@
$(ECO_ABSTRACT)/pce_engine_typical.lib: export ABSTRACT_LEF = $(ECO_ABSTRACT)/pce_engine.lef
$(ECO_ABSTRACT)/pce_engine_%.lib: $(ECO_DIR)/views.sha256
	@echo "== timing view of the ECO pce_engine, $* corner"
	mkdir -p $(ECO_ABSTRACT)
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/abstract.tcl,$(ECO_ABSTRACT)/$*.log)

$(ECO_ABSTRACT)/pce_engine.lef: $(ECO_ABSTRACT)/pce_engine_typical.lib ;

# The ECO partition, its views, and its LEF pins and outline against the frozen ones
ECO_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
.PHONY: eco-route
eco-route: eco-synth $(ECO_DIR)/final.gds $(ECO_VIEWS)
	@echo "== LEF pins and outline of the ECO pce_engine against the frozen one"
	python3 $(PROJECT_DIR)/scripts/check_eco_floorplan.py \
	  --frozen-lef $(ENGINE_ABSTRACT)/pce_engine.lef --eco-lef $(ECO_ABSTRACT)/pce_engine.lef

# The frozen top streamed with the ECO partition's GDS, as the frozen top is
TOP_ECO_WORK = $(TOP_ECO_DIR)/orfs
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/pce_top/eco
TOP_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pce_top/config.mk \
  WORK_HOME=$(TOP_ECO_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
  $(ORFS_TOOLS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
  TOP_ENGINE_ABSTRACT=$(ECO_ABSTRACT) TOP_ENGINE_GDS=$(ECO_DIR)/final.gds

$(TOP_ECO_DIR)/gds.sha256: eco-inputs | top-route eco-route
	$(call content_stamp,$@,$(TOP_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_ABSTRACT)/pce_engine.lef \
	  $(PROJECT_DIR)/flow/pce_top/config.mk $(PROJECT_DIR)/flow/pce_top/single_cells.py,$(FLOW_HOME))

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/gds.sha256
	@echo "== GDS of the frozen pce_top with the ECO partition"
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_WORK)/logs/asap7/pce_top/eco $(TOP_ECO_WORK)/reports/asap7/pce_top/eco
	rm -f $(TOP_ECO_RESULTS)/6_*
	cp $(TOP_DIR)/final.def $(TOP_ECO_RESULTS)/6_final.def
	$(TOP_ECO_FLOW) do-gds > $(TOP_ECO_DIR)/gds.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/gds.log; exit 1; }
	klayout -zz -r $(PROJECT_DIR)/flow/pce_top/single_cells.py -rd input=$(TOP_ECO_RESULTS)/6_final.gds \
	  -rd partition_gds=$(ECO_DIR)/final.gds -rd keep=pce_top,pce_engine -rd output=$@

# The ECO top's layout: the frozen top read with the ECO partition's LEF and
# written again, which the ECO sign-off compares with the frozen one
$(TOP_ECO_DIR)/final.def: export TOP_ECO_LEFS = $(TOP_LEFS) $(ECO_ABSTRACT)/pce_engine.lef
$(TOP_ECO_DIR)/final.def: export TOP_FROZEN_DEF = $(TOP_DIR)/final.def
$(TOP_ECO_DIR)/final.def: export TOP_ECO_DEF = $@
$(TOP_ECO_DIR)/final.def: $(TOP_ECO_DIR)/final.gds $(ECO_STAGE)/top_def.tcl
	@echo "== layout of the frozen pce_top with the ECO partition"
	$(call run_layout_script,$(ECO_STAGE)/top_def.tcl,$(TOP_ECO_DIR)/top_def.log)

.PHONY: eco-top-gds
eco-top-gds: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/final.def

# Floorplan of the ECO layout: the frozen outline, SRAMs and pins, and the
# partition's own floorplan and scan targets
.PHONY: eco-check eco-check-faults
eco-check: eco-route
	@echo "== ECO pce_engine against the frozen floorplan"
	python3 $(PROJECT_DIR)/scripts/check_eco_floorplan.py \
	  --frozen-def $(ENGINE_DIR)/final.def --eco-def $(ECO_DIR)/final.def --lef $(ECO_SRAM_LEFS)
	@echo "== floorplan and scan targets of the ECO pce_engine"
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(ECO_DIR)/final.def \
	  --config $(PROJECT_DIR)/flow/pce_engine/config.mk \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ECO_SRAM_LEFS)

eco-check-faults: eco-route
	@echo "== faults that the ECO floorplan check must catch"
	python3 $(PROJECT_DIR)/tests/faults/eco_floorplan_faults.py --work $(ECO_DIR)/faults \
	  --frozen-def $(ENGINE_DIR)/final.def --eco-def $(ECO_DIR)/final.def --lef $(ECO_SRAM_LEFS) \
	  --frozen-lef $(ENGINE_ABSTRACT)/pce_engine.lef --eco-lef $(ECO_ABSTRACT)/pce_engine.lef
