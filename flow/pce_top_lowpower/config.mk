# Top level, low-power revision

# The compact derivative's die, partition places, pins, grid, clock trunk
# and spares
include $(PROJECT_DIR)/flow/pce_top_compact/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top_lowpower.flow.sdc
