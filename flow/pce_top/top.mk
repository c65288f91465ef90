# Layout flow of the top level

TOP_LEVEL = pce_top$(if $(VARIANT),_$(VARIANT))
TOP_DIR = $(BUILD_DIR)/$(TOP_LEVEL)
TOP_WORK = $(TOP_DIR)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/pce_top/base
TOP_NETLIST = $(TOP_DIR)/synth.v
TOP_EARLY_INPUT = $(TOP_NETLIST)
export TOP_NETLIST

# Spine sources, package first; the partitions enter as their abstract
TOP_FROZEN_RTL = $(PROJECT_DIR)/rtl/pce_pkg.sv \
                 $(PROJECT_DIR)/rtl/pce_clock_gate.sv \
                 $(filter-out %/pce_pkg.sv %/pce_clock_gate.sv %/pce_top.sv $(ENGINE_FROZEN_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/pce_*.sv))) \
                 $(PROJECT_DIR)/rtl/pce_top.sv
ifeq ($(VARIANT),)
TOP_RTL = $(TOP_FROZEN_RTL)
TOP_RTL_INPUTS = $(TOP_RTL)
else ifeq ($(VARIANT),lowpower)
TOP_RTL = $(patsubst $(PROJECT_DIR)/%,$(BUILD_DIR)/eco_power/%,$(TOP_FROZEN_RTL))
TOP_RTL_INPUTS = $(TOP_FROZEN_RTL) $(addprefix $(PROJECT_DIR)/eco/,rtl.patch metal/rtl.patch power/rtl.patch)
else
TOP_RTL = $(patsubst $(PROJECT_DIR)/%,$(BUILD_DIR)/eco/%,$(TOP_FROZEN_RTL))
TOP_RTL_INPUTS = $(TOP_FROZEN_RTL) $(PROJECT_DIR)/eco/rtl.patch
endif

# The partition's views: its LEF and one timing view a corner. A trial can
# name another folder of views in TOP_ENGINE_ABSTRACT on the command line.
# Only a command-line value is taken, because make signoff exports the
# released level's value to the derivative's sub-make.
ifneq ($(origin TOP_ENGINE_ABSTRACT),command line)
TOP_ENGINE_ABSTRACT = $(ENGINE_ABSTRACT)
endif
TOP_ABSTRACT = $(TOP_ENGINE_ABSTRACT)/pce_engine.lef $(foreach corner,slow typical fast,$(TOP_ENGINE_ABSTRACT)/pce_engine_$(corner).lib)
export TOP_ENGINE_ABSTRACT

# The partition's routed layout, which the top's GDS takes in, and its mean
# register clock latency at each corner, which the top's tree allows for
ifneq ($(origin TOP_ENGINE_GDS),command line)
TOP_ENGINE_GDS = $(ENGINE_FINAL)
endif
ifneq ($(origin TOP_ENGINE_DB),command line)
TOP_ENGINE_DB = $(ENGINE_DIR)/final.odb
endif
TOP_ENGINE_LATENCY = $(TOP_DIR)/engine_latency
export TOP_ENGINE_GDS TOP_ENGINE_LATENCY
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Synthesis of the spine around the partition views
TOP_FLOW_SDC = $(PROJECT_DIR)/constraints/pce_top.flow.sdc $(PROJECT_DIR)/constraints/pce_top.func.sdc $(SDC_HELPER) \
  $(if $(VARIANT),$(PROJECT_DIR)/constraints/pce_top_$(VARIANT).flow.sdc)
TOP_LAYOUT_SDC = $(PROJECT_DIR)/constraints/pce_top$(if $(VARIANT),_$(VARIANT)).flow.sdc
TOP_SYNTH_STAMP := $(call stage_stamp,$(TOP_LEVEL).synth,$(TOP_RTL_INPUTS) $(PROJECT_DIR)/constraints/pce_top.func.sdc $(SDC_HELPER) $(TOOLS_DIR)/synth.tcl,\
  $(ENGINE_CELL_LIBS) $(ENGINE_DONT_USE) $(TOP_LEFS) rst_n axi_aresetn)
$(TOP_NETLIST): export DESIGN_NAME = pce_top
$(TOP_NETLIST): export SYNTH_RESULTS = $(TOP_DIR)
$(TOP_NETLIST): export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_NETLIST): export SYNTH_CELL_LIBS = $(ENGINE_CELL_LIBS)
$(TOP_NETLIST): export SYNTH_MACRO_LIBS = $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib
$(TOP_NETLIST): export SYNTH_DONT_USE = $(filter-out ICG*,$(ENGINE_DONT_USE))
$(TOP_NETLIST): export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(TOP_NETLIST): export SYNTH_LEFS = $(filter-out %tech_1x_201209.lef,$(TOP_LEFS)) $(TOP_ENGINE_ABSTRACT)/pce_engine.lef
$(TOP_NETLIST): export SYNTH_RTL = $(TOP_RTL)
$(TOP_NETLIST): export SYNTH_SDC = $(PROJECT_DIR)/constraints/pce_top.func.sdc
$(TOP_NETLIST): export SYNTH_RESETS = rst_n axi_aresetn
$(TOP_NETLIST): export SIGNOFF_SDC_DIR = /opt/signoff
$(TOP_NETLIST): $(TOP_ABSTRACT) $(TOP_SYNTH_STAMP) | $(ENGINE_RTL_ORDER)
	@echo "== synthesis of $(TOP_LEVEL)"
	$(call run_synthesis,$(TOP_DIR),$(TOP_DIR)/synth.log)

# The stock flow takes the netlist as its synthesis result
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG_MK) \
  WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  $(ORFS_TOOLS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
  -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $< $@

# Floorplan, grid and placement through the stock flow with the top's hooks.
# As in the partition, placement reads the flow constraints through
# 1_2_yosys.sdc, and every stage reads config.mk and rc.tcl.
# The derivative's own hooks, where it has any, count as well
TOP_CONFIG_MK = $(PROJECT_DIR)/flow/$(TOP_LEVEL)/config.mk
TOP_CONFIG = $(TOP_CONFIG_MK) $(PROJECT_DIR)/flow/common/rc.tcl \
  $(if $(VARIANT_BASE_$(VARIANT)),$(PROJECT_DIR)/flow/pce_top_$(VARIANT_BASE_$(VARIANT))/config.mk)
TOP_VARIANT_HOOKS = $(if $(VARIANT),$(sort $(wildcard $(PROJECT_DIR)/flow/$(TOP_LEVEL)/*.tcl $(PROJECT_DIR)/flow/$(TOP_LEVEL)/*.py)) $(SPARE_SCRIPTS)) \
  $(if $(VARIANT_BASE_$(VARIANT)),$(sort $(wildcard $(PROJECT_DIR)/flow/pce_top_$(VARIANT_BASE_$(VARIANT))/*.tcl)))
TOP_LAYOUT_SETTINGS = $(FLOW_HOME) $(ENGINE_DONT_USE)
TOP_VARIANT_INPUTS = $(TOP_VARIANT_INPUTS_$(VARIANT))
TOP_VARIANT_INPUTS_lowpower = $(BUILD_DIR)/pce_top_compact/final.def
TOP_PLACE_STAMP := $(call stage_stamp,$(TOP_LEVEL).place,$(TOP_CONFIG) $(TOP_FLOW_SDC) $(TOP_VARIANT_HOOKS) $(TOP_VARIANT_INPUTS) \
  $(addprefix $(PROJECT_DIR)/flow/pce_top/,geometry.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_stitch.tcl) \
  $(addprefix $(PROJECT_DIR)/flow/common/,dont_use.tcl scan_swap.tcl scan_stitch.tcl),$(TOP_LAYOUT_SETTINGS))
TOP_PLACE_ODB = $(TOP_RESULTS)/3_place.odb
$(TOP_PLACE_ODB): $(TOP_RESULTS)/1_2_yosys.v $(TOP_ABSTRACT) $(TOP_PLACE_STAMP)
	@echo "== layout of $(TOP_LEVEL) through placement"
	echo "source $(TOP_LAYOUT_SDC)" > $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) place

# DEF and netlist of the placed top
TOP_PLACED = $(TOP_DIR)/placed.def
TOP_VIEWS_STAMP := $(call stage_stamp,$(TOP_LEVEL).placed_views,$(PROJECT_DIR)/flow/common/write_views.tcl,)
$(TOP_PLACED): export ODB_FILE = $(TOP_PLACE_ODB)
$(TOP_PLACED): export DEF_FILE = $(TOP_PLACED)
$(TOP_PLACED): export NETLIST_FILE = $(TOP_DIR)/placed.v
$(TOP_PLACED): $(TOP_PLACE_ODB) $(TOP_VIEWS_STAMP)
	@echo "== placed DEF and netlist of $(TOP_LEVEL)"
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/write_views.tcl,$(TOP_DIR)/write_views.log)

.PHONY: top-abstract top-synth top-place top-check top-check-faults top-timing top-picture top-sources
top-abstract: $(TOP_ABSTRACT)
top-synth: $(TOP_NETLIST)
top-place: $(TOP_PLACED)

# Placed timing at the slow corner and the layout checks of the placed top.
# The log is the target, so a failed run keeps its log under another name.
TOP_TIMING = $(TOP_DIR)/check_placed.log
TOP_CHECK_STAMP := $(call stage_stamp,$(TOP_LEVEL).check_placed,$(PROJECT_DIR)/flow/common/check_placed.tcl \
  $(PROJECT_DIR)/scripts/constraint_gaps.tcl \
  $(sort $(wildcard $(PROJECT_DIR)/constraints/pce_top.*.sdc)) $(SDC_HELPER),$(ENGINE_CELL_LIBS))
$(TOP_TIMING): export ODB_FILE = $(TOP_PLACE_ODB)
$(TOP_TIMING): export LIB_FILES = $(ENGINE_CELL_LIBS) $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib
$(TOP_TIMING): export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_TIMING): export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top.func.sdc
$(TOP_TIMING): export MODE_SDC_FILES = $(PROJECT_DIR)/constraints/pce_top.func.sdc $(PROJECT_DIR)/constraints/pce_top.shift.sdc
$(TOP_TIMING): export REPORT_DIR = $(TOP_DIR)/reports
$(TOP_TIMING): $(TOP_PLACED) $(TOP_ABSTRACT) $(TOP_CHECK_STAMP)
	@echo "== placed timing and layout checks of $(TOP_LEVEL)"
	mkdir -p $(REPORT_DIR)
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/check_placed.tcl,$(TOP_DIR)/check_placed.run)
	mv $(TOP_DIR)/check_placed.run $@
	grep -E "^(FAIL|worst|tns|cells)" $@
top-timing: $(TOP_TIMING)

# Floorplan targets of the placed top, and the faults that the check must catch
TOP_CHECK_LEFS = $(TOP_LEFS) $(TOP_ENGINE_ABSTRACT)/pce_engine.lef
TOP_CHECK_OPTIONS = $(TOP_CHECK_OPTIONS_$(TOP_LEVEL))
TOP_CHECK_OPTIONS_pce_top_compact = --goals $(PROJECT_DIR)/signoff/pce_top_compact.toml --spine-pins
TOP_CHECK_OPTIONS_pce_top_lowpower = --goals $(PROJECT_DIR)/signoff/pce_top_lowpower.toml --spine-pins --held-file $(TOP_RESULTS)/spare_held.txt
top-check: $(TOP_PLACED)
	@echo "== floorplan targets of $(TOP_LEVEL)"
	openroad -python -exit $(PROJECT_DIR)/scripts/check_top_floorplan.py \
	  --config $(TOP_CONFIG_MK) --def $(TOP_PLACED) $(TOP_CHECK_OPTIONS) --lef $(TOP_CHECK_LEFS)

top-check-faults: $(TOP_PLACED)
	@echo "== faults that the top floorplan check must catch"
	openroad -python -exit $(PROJECT_DIR)/tests/cases/top_floorplan_faults.py --work $(TOP_DIR)/faults \
	  --config $(TOP_CONFIG_MK) --def $(TOP_PLACED) $(TOP_CHECK_OPTIONS) --lef $(TOP_CHECK_LEFS)

# The top geometry on partition outlines alone: the released die, the
# derivative's targets, and the stops on a die over its area target
.PHONY: top-geometry-faults
top-geometry-faults: export PLATFORM_DIR := $(PLATFORM_DIR)
top-geometry-faults: export WORK_DIR = $(BUILD_DIR)/top_geometry
top-geometry-faults:
	@echo "== top geometry on partition outlines"
	openroad -exit -no_splash $(PROJECT_DIR)/tests/cases/top_geometry_faults.tcl

# Picture of the placed top, with its grid and the keep-out
top-picture: export LEF_FILES = $(TOP_CHECK_LEFS)
top-picture: export DEF_FILE = $(TOP_PLACED)
top-picture: export PICTURE_FILE = $(TOP_DIR)/placed.png
top-picture: export QT_QPA_PLATFORM = offscreen
top-picture: $(TOP_PLACED)
	openroad -exit -no_splash $(PROJECT_DIR)/flow/pce_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	test -s $(PICTURE_FILE)
	@echo "picture in $(PICTURE_FILE)"

# Bump feed points of the sign-off IR check, as TOML for [power]
TOP_SOURCES = $(TOP_DIR)/power_sources.toml
TOP_SOURCES_STAMP := $(call stage_stamp,$(TOP_LEVEL).sources,$(PROJECT_DIR)/flow/pce_top/bump_sources.tcl,$(TOP_LEFS))
$(TOP_SOURCES): export LEF_FILES = $(TOP_CHECK_LEFS)
$(TOP_SOURCES): export DEF_FILE = $(TOP_PLACED)
$(TOP_SOURCES): export SOURCES_TOML = $(TOP_SOURCES)
$(TOP_SOURCES): $(TOP_PLACED) $(TOP_ENGINE_ABSTRACT)/pce_engine.lef $(TOP_SOURCES_STAMP)
	@echo "== bump feed points of $(TOP_LEVEL)"
	openroad -exit -no_splash $(PROJECT_DIR)/flow/pce_top/bump_sources.tcl > $(TOP_DIR)/sources.log 2>&1 || { tail -20 $(TOP_DIR)/sources.log; rm -f $@; exit 1; }

top-sources: $(TOP_SOURCES)
	grep "^#" $(TOP_SOURCES)

# Mean register clock latency of the partition, one corner a session
TOP_LATENCY_STAMP := $(call stage_stamp,$(TOP_LEVEL).engine_latency,$(PROJECT_DIR)/flow/common/clock_latency.tcl \
  $(PROJECT_DIR)/constraints/pce_engine.func.sdc $(SDC_HELPER),$(TOP_ENGINE_DB) $(foreach corner,SS FF,$(call engine_corner_libs,$(corner))))
$(TOP_ENGINE_LATENCY)/%.txt: export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_ENGINE_LATENCY)/%.txt: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(TOP_ENGINE_LATENCY)/%.txt: export ODB_FILE = $(TOP_ENGINE_DB)
$(TOP_ENGINE_LATENCY)/%.txt: export LATENCY_LIBS = $(call engine_corner_libs,$(ENGINE_CORNER_$*))
$(TOP_ENGINE_LATENCY)/%.txt: export LATENCY_SDC = $(PROJECT_DIR)/constraints/pce_engine.func.sdc
$(TOP_ENGINE_LATENCY)/%.txt: export LATENCY_CLOCK = clk
$(TOP_ENGINE_LATENCY)/%.txt: export LATENCY_SLEWS = 0 40
$(TOP_ENGINE_LATENCY)/%.txt: export LATENCY_FILE = $@
$(TOP_ENGINE_LATENCY)/%.txt: $(ENGINE_FINAL) $(TOP_LATENCY_STAMP)
	@echo "== clock latency of pce_engine, $* corner"
	mkdir -p $(TOP_ENGINE_LATENCY)
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/clock_latency.tcl,$(TOP_ENGINE_LATENCY)/$*.log)
	cat $@

# Clock tree, routing and the final layout through the stock flow. Each
# stage starts again when the one before it or one of its hooks has changed.
TOP_CTS_ODB = $(TOP_RESULTS)/4_cts.odb
TOP_GRT_ODB = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE_ODB = $(TOP_RESULTS)/5_route.odb
TOP_FINAL_GDS = $(TOP_RESULTS)/6_final.gds
TOP_CTS_STAMP := $(call stage_stamp,$(TOP_LEVEL).cts,$(TOP_CONFIG) $(TOP_FLOW_SDC) $(TOP_VARIANT_HOOKS) \
  $(addprefix $(PROJECT_DIR)/flow/pce_top/,geometry.tcl clock_trunk.tcl cts_post.tcl engine_clocks.tcl),$(TOP_LAYOUT_SETTINGS))
TOP_GRT_STAMP := $(call stage_stamp,$(TOP_LEVEL).grt,$(TOP_CONFIG),$(TOP_LAYOUT_SETTINGS))
TOP_ROUTE_STAMP := $(call stage_stamp,$(TOP_LEVEL).route,$(TOP_CONFIG),$(TOP_LAYOUT_SETTINGS))
TOP_FINISH_STAMP := $(call stage_stamp,$(TOP_LEVEL).finish,$(TOP_CONFIG) $(PROJECT_DIR)/flow/pce_top/final_report_pre.tcl $(TOP_VARIANT_HOOKS),$(TOP_LAYOUT_SETTINGS))

$(TOP_CTS_ODB): $(TOP_PLACE_ODB) $(TOP_ENGINE_LATENCY)/slow.txt $(TOP_ENGINE_LATENCY)/fast.txt $(TOP_CTS_STAMP)
	@echo "== clock tree of $(TOP_LEVEL)"
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(call flow_after,$(TOP_RESULTS),3_place.odb 3_place.sdc) cts

$(TOP_GRT_ODB): $(TOP_CTS_ODB) $(TOP_GRT_STAMP)
	@echo "== global route of $(TOP_LEVEL)"
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(call flow_after,$(TOP_RESULTS),4_cts.odb 4_cts.sdc) grt

$(TOP_ROUTE_ODB): $(TOP_GRT_ODB) $(TOP_ROUTE_STAMP)
	@echo "== detailed route and fill of $(TOP_LEVEL)"
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(call flow_after,$(TOP_RESULTS),5_1_grt.odb 5_1_grt.sdc) route

$(TOP_FINAL_GDS): $(TOP_ROUTE_ODB) $(TOP_ENGINE_GDS) $(TOP_FINISH_STAMP)
	@echo "== final DEF, netlist and GDS of $(TOP_LEVEL)"
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(call flow_after,$(TOP_RESULTS),5_route.odb 5_route.sdc) finish

# The layout as sign-off reads it. The stock merge doubles the shapes of
# every cell that the top and the partition's GDS both hold, so those cells
# get their single library layout back.
TOP_FINAL = $(TOP_DIR)/final.gds
TOP_MERGE_STAMP := $(call stage_stamp,$(TOP_LEVEL).single_cells,$(PROJECT_DIR)/flow/pce_top/single_cells.py,)
$(TOP_FINAL): $(TOP_FINAL_GDS) $(TOP_ENGINE_GDS) $(TOP_MERGE_STAMP)
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final.v
	klayout -zz -r $(PROJECT_DIR)/flow/pce_top/single_cells.py -rd input=$< \
	  -rd partition_gds=$(TOP_ENGINE_GDS) -rd keep=pce_top,pce_engine -rd output=$@

.PHONY: top-cts top-grt top-route top-clock
top-cts: $(TOP_CTS_ODB)
top-grt: $(TOP_GRT_ODB)
top-route: $(TOP_FINAL)

# Partition and spine register arrivals on the routed, extracted top. The
# limit is the 30 ps within which sign-off holds registers on port paths.
TOP_CLOCK_LIMIT ?= 30
top-clock: export PLATFORM_DIR := $(PLATFORM_DIR)
top-clock: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
top-clock: export ODB_FILE = $(TOP_RESULTS)/6_final.odb
top-clock: export SLOW_LIB_FILES = $(call engine_corner_libs,SS) $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib
top-clock: export FAST_LIB_FILES = $(call engine_corner_libs,FF) $(TOP_ENGINE_ABSTRACT)/pce_engine_fast.lib
top-clock: export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top.func.sdc
top-clock: export ENGINE_LATENCY_DIR = $(TOP_ENGINE_LATENCY)
top-clock: export ENGINE_CLOCK_LIMIT = $(TOP_CLOCK_LIMIT)
top-clock: $(TOP_FINAL)
	@echo "== clock arrivals of the routed $(TOP_LEVEL)"
	$(call run_layout_script,$(PROJECT_DIR)/flow/pce_top/clock_report.tcl,$(TOP_DIR)/clock_report.log)
	grep -E "FLW-0961|largest|within" $(TOP_DIR)/clock_report.log
