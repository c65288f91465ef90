# After the clock tree

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Macro clock pins ahead of the registers
source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl

# Delay the macro tree at its root where the register tree came out deep
# enough to lead by more than planned. Extra lead costs the address stages
# setup and the repair some 2,000 more hold buffers.
set trims 0
while {1} {
  lassign [arrivals $macro_pins $clock] macro_slow macro_fast register_slow register_fast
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
