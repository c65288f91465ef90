# After global routing of the low-power partition

# Recover sizing again on the global routes, which time the wires closer to
# the routed ones than placement did, and route the cells that it changed
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/pce_engine_lowpower/recovery.tcl
global_route -start_incremental
recover_sizing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
