# Top level

export PLATFORM = asap7
export DESIGN_NAME = pce_top
export DESIGN_NICKNAME = pce_top

# Netlist and constraints
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top.func.sdc

# Cells at the slow corner, LVT and RVT as in the partition
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# The partition abstract
export ADDITIONAL_LEFS = $(TOP_ENGINE_ABSTRACT)/pce_engine.lef
export ADDITIONAL_LIBS = $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib

# Floorplan: the die, partition places, pins and keep-out follow the
# partition's LEF outline
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/pce_top/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pce_top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pce_top/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid, M1 to M9
export PDN_TCL = $(PROJECT_DIR)/flow/pce_top/pdn.tcl

# Scan: the spine segment of each chain leads into the partitions
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/pce_top/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60

# Routing layers of the top; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
