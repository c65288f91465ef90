# Metal-only ECO of the compact top

# The targets below take the compact top's variables, so they run with
# VARIANT=compact (make metal-route calls them so)
METAL_LEVEL = pce_top_compact_metal
METAL_DIR = $(BUILD_DIR)/$(METAL_LEVEL)
METAL_WORK = $(METAL_DIR)/orfs
METAL_RESULTS = $(METAL_WORK)/results/asap7/pce_top/base
METAL_HELD_LAYERS = M5 M6 M7 M8 M9 V4 V5 V6 V7 V8

# Synthesis of the patched sources, which the sign-off's equivalence check
# compares with the changed layout
METAL_NETLIST = $(METAL_DIR)/synth.v
METAL_RTL = $(patsubst $(PROJECT_DIR)/%,$(ECO_METAL_SRC)/%,$(TOP_FROZEN_RTL))
METAL_SYNTH_STAMP := $(if $(VARIANT),$(call stage_stamp,$(METAL_LEVEL).synth,$(TOP_FROZEN_RTL) $(ECO_METAL_PATCHES) \
  $(PROJECT_DIR)/constraints/pce_top.func.sdc $(SDC_HELPER) $(TOOLS_DIR)/synth.tcl,\
  $(ENGINE_CELL_LIBS) $(ENGINE_DONT_USE) $(TOP_LEFS) rst_n axi_aresetn))
$(METAL_NETLIST): export DESIGN_NAME = pce_top
$(METAL_NETLIST): export SYNTH_RESULTS = $(METAL_DIR)
$(METAL_NETLIST): export PLATFORM_DIR := $(PLATFORM_DIR)
$(METAL_NETLIST): export SYNTH_CELL_LIBS = $(ENGINE_CELL_LIBS)
$(METAL_NETLIST): export SYNTH_MACRO_LIBS = $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib
$(METAL_NETLIST): export SYNTH_DONT_USE = $(filter-out ICG*,$(ENGINE_DONT_USE))
$(METAL_NETLIST): export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(METAL_NETLIST): export SYNTH_LEFS = $(filter-out %tech_1x_201209.lef,$(TOP_LEFS)) $(TOP_ENGINE_ABSTRACT)/pce_engine.lef
$(METAL_NETLIST): export SYNTH_RTL = $(METAL_RTL)
$(METAL_NETLIST): export SYNTH_SDC = $(PROJECT_DIR)/constraints/pce_top.func.sdc
$(METAL_NETLIST): export SYNTH_RESETS = rst_n axi_aresetn
$(METAL_NETLIST): export SIGNOFF_SDC_DIR = /opt/signoff
$(METAL_NETLIST): $(TOP_ABSTRACT) $(METAL_SYNTH_STAMP) | eco-metal-tree
	@echo "== synthesis of $(METAL_LEVEL)"
	$(call run_synthesis,$(METAL_DIR),$(METAL_DIR)/synth.log)

# The ECO stage on the routed base top, in a work folder of its own
METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG_MK) \
  WORK_HOME=$(METAL_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  $(ORFS_TOOLS) DONT_USE_CELLS="$(ENGINE_DONT_USE)"
METAL_ROUTE_ODB = $(METAL_RESULTS)/5_route.odb
METAL_ECO_STAMP := $(if $(VARIANT),$(call stage_stamp,$(METAL_LEVEL).eco,$(TOP_CONFIG) $(PROJECT_DIR)/flow/$(METAL_LEVEL)/eco.tcl,$(TOP_LAYOUT_SETTINGS)))
$(METAL_ROUTE_ODB): export ECO_RECORD = $(METAL_DIR)/eco_record.txt
$(METAL_ROUTE_ODB): $(TOP_FINAL_GDS) $(METAL_ECO_STAMP)
	@echo "== metal-only ECO on the routed $(TOP_LEVEL)"
	rm -rf $(METAL_WORK)
	mkdir -p $(METAL_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(METAL_RESULTS)/5_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_base.sdc
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/$(METAL_LEVEL)/eco.tcl > $(METAL_DIR)/eco.log 2>&1 || { tail -30 $(METAL_DIR)/eco.log; exit 1; }
	cat $(ECO_RECORD)

# Final report, DEF, netlist and GDS through the stock flow
METAL_FINAL_GDS = $(METAL_RESULTS)/6_final.gds
$(METAL_FINAL_GDS): $(METAL_ROUTE_ODB)
	@echo "== final DEF, netlist and GDS of $(METAL_LEVEL)"
	rm -f $(METAL_RESULTS)/6_*
	$(METAL_FLOW) $(call flow_after,$(METAL_RESULTS),5_route.odb 5_route.sdc) \
	  -o $(METAL_RESULTS)/1_1_yosys_canonicalize.rtlil finish

# The layout as sign-off reads it, and the layers that the ECO changed. The
# stage stops on a change to a held layer.
METAL_FINAL = $(METAL_DIR)/final.gds
METAL_CHANGED = $(METAL_DIR)/changed_layers.txt
$(METAL_FINAL): $(METAL_FINAL_GDS) $(TOP_FINAL) $(TOP_ENGINE_GDS) $(PROJECT_DIR)/scripts/changed_layers.py
	cp $(METAL_RESULTS)/6_final.def $(METAL_DIR)/final.def
	cp $(METAL_RESULTS)/6_final.v $(METAL_DIR)/final.v
	python3 $(PROJECT_DIR)/scripts/changed_layers.py --base $(TOP_DIR)/final.def --changed $(METAL_DIR)/final.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --held $(METAL_HELD_LAYERS) --out $(METAL_CHANGED)
	klayout -zz -r $(PROJECT_DIR)/flow/pce_top/single_cells.py -rd input=$< \
	  -rd partition_gds=$(TOP_ENGINE_GDS) -rd keep=pce_top,pce_engine -rd output=$@

.PHONY: metal-layout metal-synth
metal-synth: $(METAL_NETLIST)
metal-layout: $(METAL_FINAL) $(METAL_NETLIST)

# Equivalence of the changed layout's netlist with the patched sources, and
# with the unpatched ones, which must fail
METAL_EQUIV_RTL = $(METAL_RTL)
metal-equiv metal-equiv-fault: export DESIGN_NAME = pce_top
metal-equiv metal-equiv-fault: export EQUIV_LIBS = $(ENGINE_CELL_LIBS) $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib
metal-equiv metal-equiv-fault: export EQUIV_STAGES = $(METAL_DIR)/stages
metal-equiv metal-equiv-fault: export EQUIV_SCAN_OUT = scan_out
metal-equiv metal-equiv-fault: export EQUIV_SCAN_ENABLE = scan_en
metal-equiv metal-equiv-fault: export EQUIV_BOX_SCAN_IN = u_engine_nw
metal-equiv: export EQUIV_RTL = $(METAL_RTL)
metal-equiv-fault: export EQUIV_RTL = $(TOP_RTL)

.PHONY: metal-equiv metal-equiv-fault
metal-equiv: $(METAL_FINAL) $(METAL_NETLIST)
	@echo "== equivalence of $(METAL_LEVEL)'s netlist with the patched RTL"
	$(call run_equivalence,$(METAL_DIR)/equiv,$(METAL_DIR)/final.v)

metal-equiv-fault: $(METAL_FINAL) $(METAL_NETLIST) | eco-tree
	@echo "== equivalence of $(METAL_LEVEL)'s netlist with the RTL before the ECO, which must fail"
	@if $(call run_equivalence,$(METAL_DIR)/equiv_fault,$(METAL_DIR)/final.v) > $(METAL_DIR)/equiv_fault.log 2>&1; then \
	  tail -5 $(METAL_DIR)/equiv_fault.log; echo "FAIL: the netlist proved equal to the sources without the refusal"; exit 1; \
	else \
	  grep -E "NOT equivalent|no answer|refused" $(METAL_DIR)/equiv_fault.log; \
	  grep -q "NOT equivalent" $(METAL_DIR)/equiv_fault.log && echo "PASS: the sources without the refusal differ"; \
	fi
