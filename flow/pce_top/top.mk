# Layout flow of the top level, through placement

TOP_DIR = $(BUILD_DIR)/pce_top
TOP_WORK = $(TOP_DIR)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/pce_top/base
TOP_NETLIST = $(TOP_DIR)/synth.v
TOP_EARLY_INPUT = $(TOP_NETLIST)
export TOP_NETLIST

# Spine sources, package first; the partitions enter as their abstract
TOP_RTL = $(PROJECT_DIR)/rtl/pce_pkg.sv \
          $(PROJECT_DIR)/rtl/pce_clock_gate.sv \
          $(filter-out %/pce_pkg.sv %/pce_clock_gate.sv %/pce_top.sv $(ENGINE_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/pce_*.sv))) \
          $(PROJECT_DIR)/rtl/pce_top.sv

# The partition's views: its LEF and one timing view a corner. A trial can
# name another folder of views in TOP_ENGINE_ABSTRACT.
TOP_ENGINE_ABSTRACT ?= $(ENGINE_ABSTRACT)
TOP_ABSTRACT = $(TOP_ENGINE_ABSTRACT)/pce_engine.lef $(foreach corner,slow typical fast,$(TOP_ENGINE_ABSTRACT)/pce_engine_$(corner).lib)
export TOP_ENGINE_ABSTRACT
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Synthesis of the spine around the partition views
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
$(TOP_NETLIST): $(TOP_RTL) $(TOP_ABSTRACT) $(PROJECT_DIR)/constraints/pce_top.func.sdc $(TOOLS_DIR)/synth.tcl
	@echo "== synthesis of pce_top"
	$(call run_synthesis,$(TOP_DIR),$(TOP_DIR)/synth.log)

# The stock flow takes the netlist as its synthesis result
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pce_top/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  $(ORFS_TOOLS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
  -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	echo "source $(PROJECT_DIR)/constraints/pce_top.func.sdc" > $(TOP_RESULTS)/1_2_yosys.sdc

# Floorplan, grid and placement through the stock flow with the top's hooks;
# every layout stage is redone, as for the partition
TOP_HOOKS = $(addprefix $(PROJECT_DIR)/flow/pce_top/,config.mk geometry.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_stitch.tcl) \
            $(addprefix $(PROJECT_DIR)/flow/common/,dont_use.tcl scan_swap.tcl scan_stitch.tcl)
TOP_PLACE_ODB = $(TOP_RESULTS)/3_place.odb
$(TOP_PLACE_ODB): $(TOP_RESULTS)/1_2_yosys.v $(TOP_ABSTRACT) $(TOP_HOOKS)
	@echo "== layout of pce_top through placement"
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) place

# DEF and netlist of the placed top
TOP_PLACED = $(TOP_DIR)/placed.def
$(TOP_PLACED): export ODB_FILE = $(TOP_PLACE_ODB)
$(TOP_PLACED): export DEF_FILE = $(TOP_PLACED)
$(TOP_PLACED): export NETLIST_FILE = $(TOP_DIR)/placed.v
$(TOP_PLACED): $(TOP_PLACE_ODB)
	@echo "== placed DEF and netlist of pce_top"
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/write_views.tcl,$(TOP_DIR)/write_views.log)

.PHONY: top-abstract top-synth top-place top-check top-check-faults top-timing top-picture top-sources
top-abstract: $(TOP_ABSTRACT)
top-synth: $(TOP_NETLIST)
top-place: $(TOP_PLACED)

# Placed timing at the slow corner and the layout checks of the placed top
TOP_TIMING = $(TOP_DIR)/check_placed.log
$(TOP_TIMING): export ODB_FILE = $(TOP_PLACE_ODB)
$(TOP_TIMING): export LIB_FILES = $(ENGINE_CELL_LIBS) $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib
$(TOP_TIMING): export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_TIMING): export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top.func.sdc
$(TOP_TIMING): export MODE_SDC_FILES = $(PROJECT_DIR)/constraints/pce_top.func.sdc $(PROJECT_DIR)/constraints/pce_top.shift.sdc
$(TOP_TIMING): export REPORT_DIR = $(TOP_DIR)/reports
$(TOP_TIMING): $(TOP_PLACED) $(wildcard $(PROJECT_DIR)/constraints/pce_top.*.sdc)
	@echo "== placed timing and layout checks of pce_top"
	mkdir -p $(REPORT_DIR)
	$(call run_layout_script,$(PROJECT_DIR)/flow/common/check_placed.tcl,$@)
	grep -E "^(FAIL|worst|tns|cells)" $@
top-timing: $(TOP_TIMING)

# Floorplan targets of the placed top, and the faults that the check must catch
TOP_CHECK_LEFS = $(TOP_LEFS) $(TOP_ENGINE_ABSTRACT)/pce_engine.lef
top-check: $(TOP_PLACED)
	@echo "== floorplan targets of pce_top"
	openroad -python -exit $(PROJECT_DIR)/scripts/check_top_floorplan.py \
	  --config $(PROJECT_DIR)/flow/pce_top/config.mk --def $(TOP_PLACED) --lef $(TOP_CHECK_LEFS)

top-check-faults: $(TOP_PLACED)
	@echo "== faults that the top floorplan check must catch"
	openroad -python -exit $(PROJECT_DIR)/tests/cases/top_floorplan_faults.py --work $(TOP_DIR)/faults \
	  --config $(PROJECT_DIR)/flow/pce_top/config.mk --def $(TOP_PLACED) --lef $(TOP_CHECK_LEFS)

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
top-sources: export LEF_FILES = $(TOP_CHECK_LEFS)
top-sources: export DEF_FILE = $(TOP_PLACED)
top-sources: export SOURCES_TOML = $(TOP_DIR)/power_sources.toml
top-sources: $(TOP_PLACED)
	openroad -exit -no_splash $(PROJECT_DIR)/flow/pce_top/bump_sources.tcl > $(TOP_DIR)/sources.log 2>&1 || { tail -20 $(TOP_DIR)/sources.log; exit 1; }
	grep "^#" $(SOURCES_TOML)
