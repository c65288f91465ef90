# Hand-off views of both levels, one set for each version

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff

# Every version is a block of variables below under its prefix. make handoff
# writes those in HANDOFF_VERSIONS, and make handoff-faults plants its faults
# in those in HANDOFF_FAULT_VERSIONS.
HANDOFF_ALL_VERSIONS = FROZEN ECO COMPACT METAL LOWPOWER
HANDOFF_VERSIONS ?= FROZEN ECO COMPACT METAL LOWPOWER
HANDOFF_FAULT_VERSIONS ?= FROZEN COMPACT

# The frozen design as its flow leaves it
FROZEN_NAME = frozen
FROZEN_LABEL = frozen
FROZEN_TITLE = the frozen design
FROZEN_BUILD ?= engine-route top-route
FROZEN_ENGINE_DIR ?= $(ENGINE_DIR)
FROZEN_ENGINE_CONFIG ?= signoff/pce_engine.toml
FROZEN_ENGINE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_engine
FROZEN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FROZEN_TOP_DEF ?= $(TOP_DIR)/final.def
FROZEN_TOP_NETLIST ?= $(TOP_DIR)/final.v
FROZEN_TOP_GDS ?= $(TOP_DIR)/final.gds
FROZEN_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_top
FROZEN_FAULT_SPEF_RUN ?= $(HANDOFF_SIGNOFF)/pce_engine_eco

# The ECO: the partition after the ECO stage, and the frozen top with the
# ECO partition's layout streamed in. The build checks that the ECO
# partition keeps the frozen outline, pins and SRAM places.
ECO_NAME = eco
ECO_LABEL = ECO
ECO_TITLE = the ECO
ECO_BUILD ?= eco-route eco-top-gds eco-check
ECO_ENGINE_DIR ?= $(BUILD_DIR)/pce_engine_eco
ECO_ENGINE_CONFIG ?= signoff/pce_engine_eco.toml
ECO_ENGINE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_engine_eco
ECO_TOP_DIR ?= $(BUILD_DIR)/pce_top_eco
ECO_TOP_DB ?= $(FROZEN_TOP_DB)
ECO_TOP_DEF ?= $(FROZEN_TOP_DEF)
ECO_TOP_NETLIST ?= $(FROZEN_TOP_NETLIST)
ECO_TOP_GDS ?= $(ECO_TOP_DIR)/final.gds
ECO_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_top_eco

# The compact derivative: both levels laid out afresh by the released flow
# from the ECO's sources, in folders of their own
COMPACT_NAME = compact
COMPACT_LABEL = compact
COMPACT_TITLE = the compact derivative
COMPACT_BUILD ?= compact-engine-route compact-top-route
COMPACT_ENGINE_DIR ?= $(BUILD_DIR)/pce_engine_compact
COMPACT_ENGINE_CONFIG ?= signoff/pce_engine_compact.toml
COMPACT_ENGINE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_engine_compact
COMPACT_TOP_DIR ?= $(BUILD_DIR)/pce_top_compact
COMPACT_TOP_DB ?= $(COMPACT_TOP_DIR)/orfs/results/asap7/pce_top/base/6_final.odb
COMPACT_TOP_DEF ?= $(COMPACT_TOP_DIR)/final.def
COMPACT_TOP_NETLIST ?= $(COMPACT_TOP_DIR)/final.v
COMPACT_TOP_GDS ?= $(COMPACT_TOP_DIR)/final.gds
COMPACT_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_top_compact
COMPACT_FAULT_SPEF_RUN ?= $(HANDOFF_SIGNOFF)/pce_engine_eco

# The metal-only ECO: the compact top after the ECO stage, around the
# compact partition unchanged. Its hand-off adds the layers whose shapes the
# stage changed, and holds the new paths from axi_wdata to HANDOFF_AXI_MIN_PS.
METAL_NAME = metal
METAL_LABEL = metal
METAL_TITLE = the metal-only ECO
METAL_BUILD ?= compact-engine-route metal-route
METAL_ENGINE_DIR ?= $(COMPACT_ENGINE_DIR)
METAL_ENGINE_CONFIG ?= $(COMPACT_ENGINE_CONFIG)
METAL_ENGINE_SIGNOFF ?= $(COMPACT_ENGINE_SIGNOFF)
METAL_TOP_DIR ?= $(BUILD_DIR)/pce_top_compact_metal
METAL_TOP_DB ?= $(METAL_TOP_DIR)/orfs/results/asap7/pce_top/base/6_final.odb
METAL_TOP_DEF ?= $(METAL_TOP_DIR)/final.def
METAL_TOP_NETLIST ?= $(METAL_TOP_DIR)/final.v
METAL_TOP_GDS ?= $(METAL_TOP_DIR)/final.gds
METAL_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_top_compact_metal
METAL_TOP_CHANGED_LAYERS ?= $(METAL_TOP_DIR)/changed_layers.txt
METAL_AXI_CHECK = axi

# The low-power revision: both levels laid out afresh from the power patch's
# sources, in folders of their own. Every AXI4-Lite input is held to
# HANDOFF_AXI_MIN_PS without the clock reconvergence credit, and the top's
# views drop in for the compact top's (handoff-dropin).
LOWPOWER_NAME = lowpower
LOWPOWER_LABEL = low-power
LOWPOWER_TITLE = the low-power revision
LOWPOWER_BUILD ?= lowpower-engine-route lowpower-top-route
LOWPOWER_ENGINE_DIR ?= $(BUILD_DIR)/pce_engine_lowpower
LOWPOWER_ENGINE_CONFIG ?= signoff/pce_engine_lowpower.toml
LOWPOWER_ENGINE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_engine_lowpower
LOWPOWER_TOP_DIR ?= $(BUILD_DIR)/pce_top_lowpower
LOWPOWER_TOP_DB ?= $(LOWPOWER_TOP_DIR)/orfs/results/asap7/pce_top/base/6_final.odb
LOWPOWER_TOP_DEF ?= $(LOWPOWER_TOP_DIR)/final.def
LOWPOWER_TOP_NETLIST ?= $(LOWPOWER_TOP_DIR)/final.v
LOWPOWER_TOP_GDS ?= $(LOWPOWER_TOP_DIR)/final.gds
LOWPOWER_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/pce_top_lowpower
LOWPOWER_AXI_CHECK = axi
LOWPOWER_AXI_PATHS = axi_aresetn axi_awvalid axi_wvalid axi_bready axi_arvalid axi_rready axi_wdata[*] axi_wstrb[*] \
  $(foreach bit,$(shell seq 2 19),axi_awaddr[$(bit)] axi_araddr[$(bit)])

# Least setup slack from axi_wdata in the harness, without clock
# reconvergence credit (Hackmanite-PCE specification, Spare cells and the
# metal-only ECO)
HANDOFF_AXI_MIN_PS ?= 30

# Cell views of each corner, without the SRAMs, whose views are typical only.
# ASAP7's views count time in ps and capacitance in fF.
handoff_cell_libs = $(filter-out $(ENGINE_MACRO_LIBS),$(call engine_corner_libs,$(1)))
HANDOFF_VIEWS = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/handoff/views.mk \
  PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  UNITS="-time ps -capacitance fF" TIME_UNIT_NS=0.001 \
  CELL_LIBS_slow="$(call handoff_cell_libs,SS)" CELL_LIBS_typical="$(call handoff_cell_libs,TT)" \
  CELL_LIBS_fast="$(call handoff_cell_libs,FF)" MACRO_LIBS="$(ENGINE_MACRO_LIBS)" AXI_MIN_PS=$(HANDOFF_AXI_MIN_PS)

# Targets of one version: $(1) prefix. HANDOFF_<prefix> runs the views'
# make file on that version.
define handoff_version
HANDOFF_$(1) = $$(HANDOFF_VIEWS) VERSION=$$($(1)_LABEL) OUT=$$(HANDOFF_DIR)/$$($(1)_NAME) LOG_DIR=$$(HANDOFF_LOGS)/$$($(1)_NAME) \
  ENGINE_IN=$$($(1)_ENGINE_DIR) ENGINE_CONFIG=$$($(1)_ENGINE_CONFIG) ENGINE_SIGNOFF=$$($(1)_ENGINE_SIGNOFF) \
  TOP_DB=$$($(1)_TOP_DB) TOP_DEF=$$($(1)_TOP_DEF) TOP_NETLIST=$$($(1)_TOP_NETLIST) TOP_GDS=$$($(1)_TOP_GDS) \
  TOP_SIGNOFF=$$($(1)_TOP_SIGNOFF) TOP_CHANGED_LAYERS=$$($(1)_TOP_CHANGED_LAYERS) FAULT_SPEF_RUN=$$($(1)_FAULT_SPEF_RUN) \
  $$(if $$($(1)_AXI_PATHS),AXI_PATHS="$$($(1)_AXI_PATHS)")

.PHONY: handoff-$$($(1)_NAME) handoff-faults-$$($(1)_NAME) handoff-axi-$$($(1)_NAME)
handoff-$$($(1)_NAME): $$($(1)_BUILD)
	@echo "== hand-off views of $$($(1)_TITLE)"
	@$$(HANDOFF_$(1)) views $$($(1)_AXI_CHECK)

handoff-faults-$$($(1)_NAME): handoff-$$($(1)_NAME)
	@$$(HANDOFF_$(1)) faults

handoff-axi-$$($(1)_NAME): $$($(1)_BUILD)
	@$$(HANDOFF_$(1)) axi
endef
$(foreach version,$(HANDOFF_ALL_VERSIONS),$(eval $(call handoff_version,$(version))))

# make handoff-faults runs the checks on faulty copies of the frozen views,
# and again on the derivative's, whose layouts, views and reference
# registers are its own
.PHONY: handoff handoff-faults
handoff: $(foreach version,$(HANDOFF_VERSIONS),handoff-$($(version)_NAME)) $(if $(filter LOWPOWER,$(HANDOFF_VERSIONS)),handoff-dropin)
handoff-faults: $(foreach version,$(HANDOFF_FAULT_VERSIONS),handoff-faults-$($(version)_NAME)) \
  $(if $(filter LOWPOWER,$(HANDOFF_VERSIONS)),handoff-dropin-faults)

# The revision's top views against the compact top's at SS and FF, every arc
# from clk and axi_clk within 5 ps. The AXI4-Lite arcs are compared with the
# metal-only ECO's views, since the revision takes in its refusal of reserved
# rule values.
HANDOFF_DROPIN_PS ?= 5
.PHONY: handoff-dropin
handoff-dropin: handoff-lowpower handoff-compact handoff-metal
	@for corner in slow fast; do \
	  python3 $(PROJECT_DIR)/flow/handoff/compare_views.py --clocks clk axi_clk --tolerance-ps $(HANDOFF_DROPIN_PS) \
	    --view $(HANDOFF_DIR)/lowpower/pce_top/pce_top_$$corner.lib --base $(HANDOFF_DIR)/compact/pce_top/pce_top_$$corner.lib \
	    --base-for 'axi_*' $(HANDOFF_DIR)/metal/pce_top/pce_top_$$corner.lib --label "pce_top $$corner" || exit 1; \
	done

# The comparison must fail on a view that does not drop in: the compact top's
# fast view in place of its slow one
.PHONY: handoff-dropin-faults
handoff-dropin-faults: handoff-compact
	@if python3 $(PROJECT_DIR)/flow/handoff/compare_views.py --clocks clk axi_clk --tolerance-ps $(HANDOFF_DROPIN_PS) \
	  --view $(HANDOFF_DIR)/compact/pce_top/pce_top_fast.lib --base $(HANDOFF_DIR)/compact/pce_top/pce_top_slow.lib \
	  --label "fast view as the slow one" > $(HANDOFF_LOGS)/dropin_fault.txt; then \
	  tail -1 $(HANDOFF_LOGS)/dropin_fault.txt; echo "FAIL drop-in fault: the fast view passed as the slow one"; exit 1; fi
	@tail -1 $(HANDOFF_LOGS)/dropin_fault.txt
	@echo "PASS drop-in fault: the fast view in place of the slow one fails the comparison"
