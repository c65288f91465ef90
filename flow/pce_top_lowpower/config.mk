# Top level, low-power revision

# The compact derivative's die, partition places, pins, grid, clock trunk
# and spares
include $(PROJECT_DIR)/flow/pce_top_compact/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top_lowpower.flow.sdc

# Spare groups as in the compact top, with the spine's held section found
# from this level's own global route after global placement: 15 um either
# side of the spine's fullest row of gcells
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pce_top_lowpower/global_place_post.tcl
export TOP_SPARE_HELD_HALF = 15
export TOP_SPARE_HELD_Y =

# Pins as in the compact top's routed layout
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pce_top_lowpower/pins.tcl
export TOP_PIN_SOURCE_DEF = $(BUILD_DIR)/pce_top_compact/final.def
