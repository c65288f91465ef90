# After the clock tree

# Port budgets against the built tree. The stock flow has dropped SDC_FILE
# by this stage, so the constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Macro clock pins ahead of the registers
source [file join [file dirname [info script]] macro_clocks.tcl]

# Read the budgets again, since the macro buffers load the tree
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
