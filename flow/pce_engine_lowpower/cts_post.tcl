# After the clock tree of the low-power partition

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM clock gates on their own tree, ahead of the registers
source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl

# Delay the SRAM tree at its root where the register tree came out deep
# enough to lead by more than planned
set trims 0
while {1} {
  lassign [arrivals $lead_pins $clock] macro_slow macro_fast register_slow register_fast
  if {$register_slow - $macro_slow <= $lead + 10 || $trims >= 4} break
  set root_input [sta::find_pin "[get_full_name $macro_root]/A"]
  unset_dont_touch $macro_root
  set trim [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DELAY) -load_pins [list $root_input] \
    -location $location -buffer_name macro_clock_delay_$trims -net_name macro_clock_delayed_$trims]
  set_dont_touch [list $trim $macro_root]
  incr trims
}
utl::info FLW 946 [format "macro clocks lead the registers by %.1f ps (slow) and %.1f ps (fast), with %d delay buffers at the macro root" \
  [expr {$register_slow - $macro_slow}] [expr {$register_fast - $macro_fast}] $trims]

# Stitch the scan chains again, each link between flops of one clock leaf
# where the chain allows, so that scan links need fewer hold buffers
source $::env(PROJECT_DIR)/flow/pce_engine_lowpower/scan_order.tcl

# Read the budgets again, since the SRAM tree loads the clock port
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold each spare group's tie net as it is. Hold repair would otherwise
# split the ties into a cell for each input (714 of them in a trial run).
set spare_ties [get_cells -quiet spare_*_tie]
if {[llength $spare_ties] == 0} {
  utl::error FLW 975 "no spare group ties found"
}
set_dont_touch [get_nets -of_objects [get_pins -of_objects $spare_ties -filter "direction == output"]]

# Repair setup at both corners to the margin that sizing recovery keeps
repair_timing -setup -setup_margin $::env(RECOVERY_SETUP_MARGIN) -verbose

# Give setup slack above that margin back as power
source $::env(PROJECT_DIR)/flow/pce_engine_lowpower/recovery.tcl
recover_sizing

# Repair hold at both corners, then legalize. Ends that meet the margin get
# no padding.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
