# Hand-off views of both levels, for the frozen design, the ECO and the
# compact derivative

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# The frozen design as its flow leaves it
FROZEN_BUILD ?= engine-route top-route
FROZEN_ENGINE_DIR ?= $(ENGINE_DIR)
FROZEN_ENGINE_CONFIG ?= signoff/pce_engine.toml
FROZEN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FROZEN_TOP_DEF ?= $(TOP_DIR)/final.def
FROZEN_TOP_NETLIST ?= $(TOP_DIR)/final.v
FROZEN_TOP_GDS ?= $(TOP_DIR)/final.gds

# The ECO: the partition after the ECO stage, and the frozen top with the
# ECO partition's layout streamed in. The build checks that the ECO
# partition keeps the frozen outline, pins and SRAM places.
ECO_BUILD ?= eco-route eco-top-gds eco-check
ECO_ENGINE_DIR ?= $(BUILD_DIR)/pce_engine_eco
ECO_TOP_DIR ?= $(BUILD_DIR)/pce_top_eco
ECO_ENGINE_CONFIG ?= signoff/pce_engine_eco.toml
ECO_TOP_DB ?= $(FROZEN_TOP_DB)
ECO_TOP_DEF ?= $(FROZEN_TOP_DEF)
ECO_TOP_NETLIST ?= $(FROZEN_TOP_NETLIST)
ECO_TOP_GDS ?= $(ECO_TOP_DIR)/final.gds

# The compact derivative: both levels laid out afresh by the released flow
# from the ECO's sources, in folders of their own
COMPACT_BUILD ?= compact-engine-route compact-top-route
COMPACT_ENGINE_DIR ?= $(BUILD_DIR)/pce_engine_compact
COMPACT_TOP_DIR ?= $(BUILD_DIR)/pce_top_compact
COMPACT_ENGINE_CONFIG ?= signoff/pce_engine_compact.toml
COMPACT_TOP_DB ?= $(COMPACT_TOP_DIR)/orfs/results/asap7/pce_top/base/6_final.odb
COMPACT_TOP_DEF ?= $(COMPACT_TOP_DIR)/final.def
COMPACT_TOP_NETLIST ?= $(COMPACT_TOP_DIR)/final.v
COMPACT_TOP_GDS ?= $(COMPACT_TOP_DIR)/final.gds

# Cell views of each corner, without the SRAMs, whose views are typical only.
# ASAP7's views count time in ps and capacitance in fF.
handoff_cell_libs = $(filter-out $(ENGINE_MACRO_LIBS),$(call engine_corner_libs,$(1)))
HANDOFF_VIEWS = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/handoff/views.mk \
  PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  UNITS="-time ps -capacitance fF" TIME_UNIT_NS=0.001 \
  CELL_LIBS_slow="$(call handoff_cell_libs,SS)" CELL_LIBS_typical="$(call handoff_cell_libs,TT)" \
  CELL_LIBS_fast="$(call handoff_cell_libs,FF)" MACRO_LIBS="$(ENGINE_MACRO_LIBS)"
HANDOFF_FROZEN = $(HANDOFF_VIEWS) VERSION=frozen OUT=$(HANDOFF_DIR)/frozen LOG_DIR=$(HANDOFF_LOGS)/frozen \
  ENGINE_IN=$(FROZEN_ENGINE_DIR) ENGINE_CONFIG=$(FROZEN_ENGINE_CONFIG) TOP_DB=$(FROZEN_TOP_DB) \
  TOP_DEF=$(FROZEN_TOP_DEF) TOP_NETLIST=$(FROZEN_TOP_NETLIST) TOP_GDS=$(FROZEN_TOP_GDS)
HANDOFF_ECO = $(HANDOFF_VIEWS) VERSION=ECO OUT=$(HANDOFF_DIR)/eco LOG_DIR=$(HANDOFF_LOGS)/eco \
  ENGINE_IN=$(ECO_ENGINE_DIR) ENGINE_CONFIG=$(ECO_ENGINE_CONFIG) TOP_DB=$(ECO_TOP_DB) \
  TOP_DEF=$(ECO_TOP_DEF) TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_GDS=$(ECO_TOP_GDS)
HANDOFF_COMPACT = $(HANDOFF_VIEWS) VERSION=compact OUT=$(HANDOFF_DIR)/compact LOG_DIR=$(HANDOFF_LOGS)/compact \
  ENGINE_IN=$(COMPACT_ENGINE_DIR) ENGINE_CONFIG=$(COMPACT_ENGINE_CONFIG) TOP_DB=$(COMPACT_TOP_DB) \
  TOP_DEF=$(COMPACT_TOP_DEF) TOP_NETLIST=$(COMPACT_TOP_NETLIST) TOP_GDS=$(COMPACT_TOP_GDS)

.PHONY: handoff handoff-frozen handoff-eco handoff-compact handoff-faults handoff-faults-frozen handoff-faults-compact
handoff: handoff-frozen handoff-eco handoff-compact

handoff-frozen: $(FROZEN_BUILD)
	@echo "== hand-off views of the frozen design"
	@$(HANDOFF_FROZEN) views

handoff-eco: $(ECO_BUILD)
	@echo "== hand-off views of the ECO"
	@$(HANDOFF_ECO) views

handoff-compact: $(COMPACT_BUILD)
	@echo "== hand-off views of the compact derivative"
	@$(HANDOFF_COMPACT) views

# The hand-off checks on faulty copies of the frozen views, and again on the
# derivative's, whose layouts, views and reference registers are its own
handoff-faults: handoff-faults-frozen handoff-faults-compact

handoff-faults-frozen: handoff-frozen
	@$(HANDOFF_FROZEN) faults

handoff-faults-compact: handoff-compact
	@$(HANDOFF_COMPACT) faults
