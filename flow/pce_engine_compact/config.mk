# Engine partition, compact derivative

export PLATFORM = asap7
export DESIGN_NAME = pce_engine
export DESIGN_NICKNAME = pce_engine

# Netlist and constraints
export VERILOG_FILES = $(ENGINE_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/pce_engine_compact.flow.sdc

# Cells at the slow corner, LVT and RVT with no SLVT; LVT gives the taps,
# ties and clock buffers
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan. At 52% the routed area (19,966 um2 of SRAM and 3,190 um2 of
# cells without taps) needs a die of about 45,440 um2, so the die is the
# largest square on the site grid under the 45,400 um2 limit: a core of 3,905
# sites by 781 rows, 1.08 um from each edge, filled to 52.1%.
export DIE_AREA = 0 0 213.03 213.03
export CORE_AREA = 1.08 1.08 211.95 211.95
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/common/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pce_engine_compact/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SRAM arrangement across the 210.87 um core, west to east: three bank
# columns 1.08 um apart, each 2 x 16.72 um SRAMs about a bank channel
# (154.6 um after the snap to sites), the node-logic column (13.0 um), the
# node SRAMs (33.25 um) and the port strip (10.06 um). The released 20 um
# channels would need 218.7 um, so the channels are narrowed to 17.33 um.
export BANK_CHANNEL = 17.334
export NODE_COLUMN = 12.95

# Pins on the spine edge, north to south, clock in the middle
export PIN_SIDE = east
export PIN_LAYER = M4
export PIN_MIDDLE = clk
export PIN_ORDER = row_rvalid row_rdata scan_en scan_in rst_n \
                   key_valid key_data \
                   row_valid row_write row_table row_address row_word \
                   row_wdata[255:190] clk row_wdata[189:0] \
                   result_valid result_hit result_priority result_action \
                   scan_out

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/common/pdn.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Spare groups and the reset register after global placement. Every
# standard cell lies within 25 um of a group.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pce_engine_compact/global_place_post.tcl
export SPARE_REACH = 25
export SPARE_VT = R

# Placement
export PLACE_DENSITY = 0.60

# Routing layers of the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Timing corners, SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/rc.tcl

# Clock tree. Leaves aim at 50 ps of slew at SS, which keeps the clock pins
# under the 60 ps that sign-off allows at TT.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -sink_clustering_max_diameter 20 -max_skew 30 -max_slew 50

# SRAM clocks lead the registers by about 80 ps at SS and 45 ps at FF, for
# the SRAMs' 50 ps hold (55 ps derated) and 8 ps of uncertainty. Their own
# tree starts at the clock port; a looser slew keeps it shallow. The square
# outline's register tree comes out nine levels deep, 121 ps behind the
# SRAMs at SS, so the post-tree hook also delays the SRAM tree back to the
# planned lead.
export MACRO_CLOCK_LEAD = 80
export MACRO_CLOCK_ROOT = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_DELAY = BUFx16f_ASAP7_75t_L
export MACRO_CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -max_slew 100

# Timing repair after the tree, against port budgets that follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/pce_engine_compact/cts_post.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Hold is repaired to 25 ps, and port paths to 35 ps through the flow
# constraints. The reset register stands beside the rst_n pin
# (global_place_post.tcl), since the repair timed its long input wire about
# 20 ps slower than the routed extraction.
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 30

# GDS. The platform ships no layout of the fakeram SRAMs, so they stay
# empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
