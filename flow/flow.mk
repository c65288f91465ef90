# Layout flow of the engine partition

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/stamps.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build
NUM_CORES ?= 4
export PROJECT_DIR NUM_CORES

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS = AO INVBUF OA SIMPLE SEQ

# Level of this build: the released partition, or with VARIANT=compact the
# compact derivative, which lays out the parity ECO's sources afresh
VARIANT ?=
ENGINE_LEVEL = pce_engine$(if $(VARIANT),_$(VARIANT))

# Engine partition sources, package first
ENGINE_FROZEN_RTL = $(PROJECT_DIR)/rtl/pce_pkg.sv \
                    $(PROJECT_DIR)/rtl/pce_clock_gate.sv \
                    $(sort $(wildcard $(PROJECT_DIR)/rtl/pce_sram_*.sv)) \
                    $(sort $(wildcard $(PROJECT_DIR)/rtl/pce_engine*.sv))

# The derivative reads the patched copy that make eco-tree writes, so its
# stamp follows the committed sources and the patch
# too. The low-power revision reads the copy with the metal ECO and the
# power patch, and builds on the derivative's settings.
ifeq ($(VARIANT),)
ENGINE_RTL = $(ENGINE_FROZEN_RTL)
ENGINE_RTL_INPUTS = $(ENGINE_RTL)
ENGINE_RTL_ORDER =
else ifeq ($(VARIANT),lowpower)
ENGINE_RTL = $(patsubst $(PROJECT_DIR)/%,$(BUILD_DIR)/eco_power/%,$(ENGINE_FROZEN_RTL))
ENGINE_RTL_INPUTS = $(ENGINE_FROZEN_RTL) $(addprefix $(PROJECT_DIR)/eco/,rtl.patch metal/rtl.patch power/rtl.patch)
ENGINE_RTL_ORDER = eco-power-tree
else
ENGINE_RTL = $(patsubst $(PROJECT_DIR)/%,$(BUILD_DIR)/eco/%,$(ENGINE_FROZEN_RTL))
ENGINE_RTL_INPUTS = $(ENGINE_FROZEN_RTL) $(PROJECT_DIR)/eco/rtl.patch
ENGINE_RTL_ORDER = eco-tree
endif
VARIANT_BASE_lowpower = compact
ENGINE_DIR = $(BUILD_DIR)/$(ENGINE_LEVEL)
ENGINE_WORK = $(ENGINE_DIR)/orfs
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/pce_engine/base
ENGINE_NETLIST = $(ENGINE_DIR)/synth.v
export ENGINE_NETLIST

# Cells that synthesis and layout leave alone: the platform's list, flops
# without a scan twin, and the scan flops that only the swap puts in
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Slow-corner views, LVT and RVT, SRAM views last
ENGINE_CELL_LIBS = $(foreach vt,L R,$(foreach group,$(CELL_GROUPS),$(firstword $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))))
ENGINE_MACRO_LIBS = $(LIBERTY_DIR)/fakeram7_64x256.lib $(LIBERTY_DIR)/fakeram_256x128.lib

# The flow constraints source the functional ones
ENGINE_FLOW_SDC = $(PROJECT_DIR)/constraints/pce_engine.flow.sdc $(PROJECT_DIR)/constraints/pce_engine.func.sdc $(SDC_HELPER) \
  $(if $(VARIANT),$(PROJECT_DIR)/constraints/pce_engine_$(VARIANT).flow.sdc)
ENGINE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Synthesis
ENGINE_SYNTH_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).synth,$(ENGINE_RTL_INPUTS) $(ENGINE_FLOW_SDC) $(TOOLS_DIR)/synth.tcl,\
  $(ENGINE_CELL_LIBS) $(ENGINE_MACRO_LIBS) $(ENGINE_DONT_USE) $(ENGINE_LEFS) rst_n)
$(ENGINE_NETLIST): export DESIGN_NAME = pce_engine
$(ENGINE_NETLIST): export SYNTH_RESULTS = $(ENGINE_DIR)
$(ENGINE_NETLIST): export PLATFORM_DIR := $(PLATFORM_DIR)
$(ENGINE_NETLIST): export SYNTH_CELL_LIBS = $(ENGINE_CELL_LIBS)
$(ENGINE_NETLIST): export SYNTH_MACRO_LIBS = $(ENGINE_MACRO_LIBS)
$(ENGINE_NETLIST): export SYNTH_DONT_USE = $(filter-out ICG*,$(ENGINE_DONT_USE))
$(ENGINE_NETLIST): export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(ENGINE_NETLIST): export SYNTH_LEFS = $(ENGINE_LEFS)
$(ENGINE_NETLIST): export SYNTH_RTL = $(ENGINE_RTL)
$(ENGINE_NETLIST): export SYNTH_SDC = $(PROJECT_DIR)/constraints/pce_engine.flow.sdc
$(ENGINE_NETLIST): export SYNTH_RESETS = rst_n
$(ENGINE_NETLIST): export SIGNOFF_SDC_DIR = /opt/signoff
$(ENGINE_NETLIST): $(ENGINE_SYNTH_STAMP) | $(ENGINE_RTL_ORDER)
	@echo "== synthesis of $(ENGINE_LEVEL)"
	$(call run_synthesis,$(ENGINE_DIR),$(ENGINE_DIR)/synth.log)

# The stock flow takes the netlist as its synthesis result. Each call also
# names the results of the stage before it with -o, because the stock flow
# would otherwise redo every stage back to the floorplan when a hook is only
# dated after its results.
ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_CONFIG_MK) \
  WORK_HOME=$(ENGINE_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  $(ORFS_TOOLS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
  -o $(ENGINE_RESULTS)/1_1_yosys_canonicalize.rtlil
flow_after = $(foreach file,$(2),-o $(1)/$(file))

$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST)
	mkdir -p $(ENGINE_RESULTS)
	cp $< $@

# The layout's flow constraints: the derivative's add its own to the
# released ones
ENGINE_LAYOUT_SDC = $(PROJECT_DIR)/constraints/pce_engine$(if $(VARIANT),_$(VARIANT)).flow.sdc

# Spare cells, which only the derivative's levels place
SPARE_SCRIPTS = $(if $(VARIANT),$(addprefix $(PROJECT_DIR)/flow/common/,spare_cells.tcl spare_sites.py))

# Hooks of the level. The revision's stages each count their own, so that a
# change restarts the stage that reads it.
ifeq ($(VARIANT),lowpower)
ENGINE_PLACE_HOOKS = $(PROJECT_DIR)/flow/$(ENGINE_LEVEL)/global_place_post.tcl
ENGINE_VARIANT_CTS_HOOKS = $(addprefix $(PROJECT_DIR)/flow/$(ENGINE_LEVEL)/,cts_pre.tcl cts_post.tcl scan_order.tcl recovery.tcl)
ENGINE_VARIANT_GRT_HOOKS = $(PROJECT_DIR)/flow/$(ENGINE_LEVEL)/grt_pre.tcl
ENGINE_VARIANT_ROUTE_HOOKS = $(wildcard $(PROJECT_DIR)/flow/$(ENGINE_LEVEL)/route_*.tcl) $(PROJECT_DIR)/constraints/$(ENGINE_LEVEL).hold.sdc
else
ENGINE_PLACE_HOOKS = $(sort $(wildcard $(PROJECT_DIR)/flow/$(ENGINE_LEVEL)/*.tcl))
endif

# Hooks of the derivative that the revision takes over
ENGINE_BASE_HOOKS = $(if $(VARIANT_BASE_$(VARIANT)),$(sort $(wildcard $(PROJECT_DIR)/flow/pce_engine_$(VARIANT_BASE_$(VARIANT))/*.tcl)))

# Placement through the stock flow, with the project's hooks. It reads the
# flow constraints through 1_2_yosys.sdc, and every stage reads config.mk
# and rc.tcl.
ENGINE_CONFIG_MK = $(PROJECT_DIR)/flow/$(ENGINE_LEVEL)/config.mk
ENGINE_CONFIG = $(ENGINE_CONFIG_MK) $(PROJECT_DIR)/flow/common/rc.tcl \
  $(if $(VARIANT_BASE_$(VARIANT)),$(PROJECT_DIR)/flow/pce_engine_$(VARIANT_BASE_$(VARIANT))/config.mk)
ENGINE_LAYOUT_SETTINGS = $(FLOW_HOME) $(ENGINE_DONT_USE)
ENGINE_PLACE_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).place,$(ENGINE_CONFIG) $(ENGINE_FLOW_SDC) \
  $(addprefix $(PROJECT_DIR)/flow/common/,dont_use.tcl pins.tcl scan_swap.tcl pdn.tcl scan_stitch.tcl) \
  $(ENGINE_PLACE_HOOKS) $(SPARE_SCRIPTS) $(ENGINE_BASE_HOOKS),$(ENGINE_LAYOUT_SETTINGS))
ENGINE_PLACE_ODB = $(ENGINE_RESULTS)/3_place.odb
$(ENGINE_PLACE_ODB): $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_PLACE_STAMP)
	@echo "== layout of $(ENGINE_LEVEL) through placement"
	echo "source $(ENGINE_LAYOUT_SDC)" > $(ENGINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ENGINE_RESULTS)/2_* $(ENGINE_RESULTS)/3_*
	$(ENGINE_FLOW) place

# Checks of the placed layout, then a DEF and a netlist of it
ENGINE_PLACED = $(ENGINE_DIR)/placed.def
ENGINE_CHECK_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).check_placed,$(addprefix $(PROJECT_DIR)/flow/common/,check_placed.tcl write_views.tcl) \
  $(PROJECT_DIR)/scripts/constraint_gaps.tcl \
  $(sort $(wildcard $(PROJECT_DIR)/constraints/pce_engine.*.sdc)) $(SDC_HELPER),$(ENGINE_CELL_LIBS) $(ENGINE_MACRO_LIBS))
$(ENGINE_PLACED): export ODB_FILE = $(ENGINE_PLACE_ODB)
$(ENGINE_PLACED): export DEF_FILE = $(ENGINE_PLACED)
$(ENGINE_PLACED): export NETLIST_FILE = $(ENGINE_DIR)/placed.v
$(ENGINE_PLACED): export LIB_FILES = $(ENGINE_CELL_LIBS) $(ENGINE_MACRO_LIBS)
$(ENGINE_PLACED): export PLATFORM_DIR := $(PLATFORM_DIR)
$(ENGINE_PLACED): export SDC_FILE = $(PROJECT_DIR)/constraints/pce_engine.flow.sdc
$(ENGINE_PLACED): export MODE_SDC_FILES = $(PROJECT_DIR)/constraints/pce_engine.func.sdc $(PROJECT_DIR)/constraints/pce_engine.shift.sdc
$(ENGINE_PLACED): export REPORT_DIR = $(ENGINE_DIR)/reports
$(ENGINE_PLACED): $(ENGINE_PLACE_ODB) $(ENGINE_CHECK_STAMP)
	@echo "== placed timing and layout checks"
	mkdir -p $(REPORT_DIR)
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/check_placed.tcl,$(ENGINE_DIR)/check_placed.log)
	grep -E "^(FAIL|worst|tns|cells)" $(ENGINE_DIR)/check_placed.log
	@echo "== placed DEF and netlist"
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/write_views.tcl,$(ENGINE_DIR)/write_views.log)

# Clock tree, routing and the final layout through the stock flow. Each
# stage starts again when the one before it or one of its hooks has changed.
ENGINE_CTS_ODB = $(ENGINE_RESULTS)/4_cts.odb
ENGINE_GRT_ODB = $(ENGINE_RESULTS)/5_1_grt.odb
ENGINE_ROUTE_ODB = $(ENGINE_RESULTS)/5_route.odb
ENGINE_FINAL_GDS = $(ENGINE_RESULTS)/6_final.gds
ENGINE_CTS_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).cts,$(ENGINE_CONFIG) $(ENGINE_FLOW_SDC) \
  $(addprefix $(PROJECT_DIR)/flow/common/,cts_pre.tcl cts_post.tcl macro_clocks.tcl) $(ENGINE_VARIANT_CTS_HOOKS),$(ENGINE_LAYOUT_SETTINGS))
ENGINE_GRT_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).grt,$(ENGINE_CONFIG) $(ENGINE_VARIANT_GRT_HOOKS),$(ENGINE_LAYOUT_SETTINGS))
ENGINE_ROUTE_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).route,$(ENGINE_CONFIG) $(ENGINE_VARIANT_ROUTE_HOOKS),$(ENGINE_LAYOUT_SETTINGS))
ENGINE_FINISH_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).finish,$(ENGINE_CONFIG),$(ENGINE_LAYOUT_SETTINGS))

$(ENGINE_CTS_ODB): $(ENGINE_PLACE_ODB) $(ENGINE_CTS_STAMP)
	@echo "== clock tree of $(ENGINE_LEVEL)"
	rm -f $(ENGINE_RESULTS)/4_* $(ENGINE_RESULTS)/5_* $(ENGINE_RESULTS)/6_*
	$(ENGINE_FLOW) $(call flow_after,$(ENGINE_RESULTS),3_place.odb 3_place.sdc) cts

$(ENGINE_GRT_ODB): $(ENGINE_CTS_ODB) $(ENGINE_GRT_STAMP)
	@echo "== global route of $(ENGINE_LEVEL)"
	rm -f $(ENGINE_RESULTS)/5_* $(ENGINE_RESULTS)/6_*
	$(ENGINE_FLOW) $(call flow_after,$(ENGINE_RESULTS),4_cts.odb 4_cts.sdc) grt

$(ENGINE_ROUTE_ODB): $(ENGINE_GRT_ODB) $(ENGINE_ROUTE_STAMP)
	@echo "== detailed route and fill of $(ENGINE_LEVEL)"
	rm -f $(ENGINE_RESULTS)/5_2_* $(ENGINE_RESULTS)/5_3_* $(ENGINE_RESULTS)/5_route.* $(ENGINE_RESULTS)/6_*
	$(ENGINE_FLOW) $(call flow_after,$(ENGINE_RESULTS),5_1_grt.odb 5_1_grt.sdc) route

$(ENGINE_FINAL_GDS): $(ENGINE_ROUTE_ODB) $(ENGINE_FINISH_STAMP)
	@echo "== final DEF, netlist and GDS of $(ENGINE_LEVEL)"
	rm -f $(ENGINE_RESULTS)/6_*
	$(ENGINE_FLOW) $(call flow_after,$(ENGINE_RESULTS),5_route.odb 5_route.sdc) finish

# The layout as sign-off reads it
ENGINE_FINAL = $(ENGINE_DIR)/final.gds
$(ENGINE_FINAL): $(ENGINE_FINAL_GDS)
	cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_DIR)/final.def
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_DIR)/final.v
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_DIR)/final.odb
	cp $< $@

# Views of the partition for the top: the LEF, and a timing view for each
# corner, each written in a session of its own
ENGINE_ABSTRACT = $(ENGINE_DIR)/abstract
ENGINE_VIEWS = $(ENGINE_ABSTRACT)/pce_engine.lef $(foreach corner,slow typical fast,$(ENGINE_ABSTRACT)/pce_engine_$(corner).lib)
ENGINE_CORNER_slow = SS
ENGINE_CORNER_typical = TT
ENGINE_CORNER_fast = FF
engine_corner_libs = $(foreach vt,L R,$(foreach group,$(CELL_GROUPS),$(firstword $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*)))) $(ENGINE_MACRO_LIBS)
ENGINE_ABSTRACT_STAMP := $(call stage_stamp,$(ENGINE_LEVEL).abstract,$(PROJECT_DIR)/flow/common/abstract.tcl \
  $(PROJECT_DIR)/constraints/pce_engine.func.sdc $(SDC_HELPER),$(foreach corner,SS TT FF,$(call engine_corner_libs,$(corner))))

$(ENGINE_ABSTRACT)/pce_engine_%.lib: export DESIGN_NAME = pce_engine
$(ENGINE_ABSTRACT)/pce_engine_%.lib: export PLATFORM_DIR := $(PLATFORM_DIR)
$(ENGINE_ABSTRACT)/pce_engine_%.lib: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(ENGINE_ABSTRACT)/pce_engine_%.lib: export ODB_FILE = $(ENGINE_DIR)/final.odb
$(ENGINE_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_SDC = $(PROJECT_DIR)/constraints/pce_engine.func.sdc
$(ENGINE_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_LIBS = $(call engine_corner_libs,$(ENGINE_CORNER_$*))
$(ENGINE_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_NAME = pce_engine_$*
$(ENGINE_ABSTRACT)/pce_engine_%.lib: export ABSTRACT_LIB = $@
$(ENGINE_ABSTRACT)/pce_engine_typical.lib: export ABSTRACT_LEF = $(ENGINE_ABSTRACT)/pce_engine.lef
$(ENGINE_ABSTRACT)/pce_engine_%.lib: $(ENGINE_FINAL) $(ENGINE_ABSTRACT_STAMP)
	@echo "== timing view of $(ENGINE_LEVEL), $* corner"
	mkdir -p $(ENGINE_ABSTRACT)
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/abstract.tcl,$(ENGINE_ABSTRACT)/$*.log)

$(ENGINE_ABSTRACT)/pce_engine.lef: $(ENGINE_ABSTRACT)/pce_engine_typical.lib

.PHONY: engine-synth engine-place engine-check engine-equiv engine-ci engine-picture engine-cts engine-grt engine-route
engine-synth: $(ENGINE_NETLIST)
engine-place: $(ENGINE_PLACED)

# The derivative's floorplan is held to its own sign-off goals too
ENGINE_CHECK_OPTIONS = $(ENGINE_CHECK_OPTIONS_$(ENGINE_LEVEL))
ENGINE_CHECK_OPTIONS_pce_engine_compact = --goals $(PROJECT_DIR)/signoff/pce_engine_compact.toml
ENGINE_CHECK_OPTIONS_pce_engine_lowpower = --goals $(PROJECT_DIR)/signoff/pce_engine_lowpower.toml

engine-check: $(ENGINE_PLACED)
	@echo "== floorplan and scan targets of $(ENGINE_LEVEL)"
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(ENGINE_PLACED) $(ENGINE_CHECK_OPTIONS) \
	  --config $(ENGINE_CONFIG_MK) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

engine-equiv: export DESIGN_NAME = pce_engine
engine-equiv: export EQUIV_RTL = $(ENGINE_RTL)
engine-equiv: export EQUIV_LIBS = $(ENGINE_CELL_LIBS) $(ENGINE_MACRO_LIBS)
engine-equiv: export EQUIV_STAGES = $(ENGINE_DIR)/stages
engine-equiv: export EQUIV_SCAN_OUT = scan_out
engine-equiv: export EQUIV_SCAN_ENABLE = scan_en
engine-equiv: $(ENGINE_PLACED)
	@echo "== equivalence of the placed netlist with the RTL"
	$(call run_equivalence,$(ENGINE_DIR)/equiv,$(ENGINE_DIR)/placed.v)

engine-ci: engine-place engine-check engine-equiv

engine-cts: $(ENGINE_CTS_ODB)
engine-grt: $(ENGINE_GRT_ODB)
engine-route: $(ENGINE_FINAL) $(ENGINE_VIEWS)

# Picture of the placed partition, drawn by OpenROAD
engine-picture: export LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
engine-picture: export DEF_FILE = $(ENGINE_PLACED)
engine-picture: export PICTURE_FILE = $(ENGINE_DIR)/placed.png
engine-picture: export PICTURE_WIDTH = 1000
engine-picture: export QT_QPA_PLATFORM = offscreen
engine-picture: $(ENGINE_PLACED)
	openroad -exit -no_splash $(PROJECT_DIR)/flow/common/picture.tcl > $(ENGINE_DIR)/picture.log 2>&1
	test -s $(PICTURE_FILE)
	@echo "picture in $(PICTURE_FILE)"
