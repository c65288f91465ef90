# Engine partition, low-power revision

# The compact derivative's outline, pins, SRAM places, grid and spares
include $(PROJECT_DIR)/flow/pce_engine_compact/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/pce_engine_lowpower.flow.sdc

# Spare groups and the reset register as in the derivative, and each SRAM
# clock gate beside its macro's clock pin
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pce_engine_lowpower/global_place_post.tcl
export SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_L

# Clock tree. The SRAM clock gates are the SRAM tree's sinks, and the lead
# over the registers is measured at the macro clock pins behind them.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pce_engine_lowpower/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/pce_engine_lowpower/cts_post.tcl

# Hold is repaired to the planned 15 ps plus the mean loss in routing, with
# the port inputs at their sign-off budget. Over the 6,421 ends under 80 ps,
# the routed extraction timed hold 0.13 ps better on average than placement
# did after the tree (run r31), so no loss is added.
export HOLD_SLACK_MARGIN = 15

# Setup repair aims at 40 ps, and sizing recovery gives back only the slack
# above it, so the routed partition keeps the 30 ps target
export RECOVERY_SETUP_MARGIN = 40

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pce_engine_lowpower/grt_pre.tcl
export GRT_HOLD_SLACK_MARGIN = -0.1

# Detailed route, then the hold stage on the routed extraction
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pce_engine_lowpower/route_hold.tcl
export ROUTE_HOLD_SLACK_MARGIN = 18
export HOLD_SDC_FILE = $(PROJECT_DIR)/constraints/pce_engine_lowpower.hold.sdc
