# Top level, compact derivative

export PLATFORM = asap7
export DESIGN_NAME = pce_top
export DESIGN_NICKNAME = pce_top

# Netlist and constraints
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/pce_top_compact.flow.sdc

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

# Spine and north band from their wiring and cells. The south band takes
# what the keep-out and the partitions' grid halo leave, and the floorplan
# stops on a die over the area target.
export TOP_SPINE_WIDTH = 20.6
export TOP_NORTH_BAND = 7.2
export TOP_SOUTH_BAND = 0
export TOP_MAX_DIE_AREA = 221000

# Power grid, M1 to M9
export PDN_TCL = $(PROJECT_DIR)/flow/pce_top/pdn.tcl

# Scan: the spine segment of each chain leads into the partitions
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/pce_top/scan_stitch.tcl

# Spare groups after global placement: every standard cell within 25 um of
# a group, the north band within 17.7 um, six groups or more within 25 um of
# the staging registers, and none in the spine's tightest section, where run
# r19's global route peaked at 104% (y = 299.8 um), 15 um either side
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pce_top_compact/global_place_post.tcl
export SPARE_REACH = 25
export SPARE_VT = R
export TOP_SPARE_HELD_Y = 284.8 314.8

# Placement
export PLACE_DENSITY = 0.60

# Routing layers of the top; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing corners, the partition's own view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_ENGINE_ABSTRACT)/pce_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_ENGINE_ABSTRACT)/pce_engine_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/rc.tcl

# Clock tree: a trunk down the spine line to the channel, two equal
# branches to the partition clock pins, and the tree builder's own tree
# below each branch for the spine registers
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pce_top/clock_trunk.tcl
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SEGMENTS = 3
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -sink_clustering_max_diameter 20 -max_skew 30 -max_slew 50

# Partition clock pins are delayed after the tree until their registers
# meet the spine registers' mean arrival
export ENGINE_LATENCY_DIR = $(TOP_ENGINE_LATENCY)
export ENGINE_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export ENGINE_CLOCK_TOLERANCE = 8

# Timing repair after the tree, against port budgets that follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/pce_top/cts_post.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 30

# Final report: M8 and M9 get the extraction rules' resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pce_top/final_report_pre.tcl
export SKIP_REPORT_METRICS = 1

# GDS: the partitions are streamed as the partition's own layout; its
# SRAMs have no layout in the platform
export ADDITIONAL_GDS = $(TOP_ENGINE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
