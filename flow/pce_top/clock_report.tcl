# Clock arrivals of the routed top

# Load the routed layout with each corner's views
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Compare the partition registers with the spine registers at each corner
source [file join [file dirname [info script]] engine_clocks.tcl]
set latencies [read_engine_latencies $::env(ENGINE_LATENCY_DIR)]
set worst [report_engine_clocks {u_engine_nw u_engine_ne u_engine_sw u_engine_se} $latencies]
report_clock_latency -digits 1
puts [format "largest distance of partition registers from the spine mean: %.1f ps" $worst]
if { $worst > $::env(ENGINE_CLOCK_LIMIT) } {
  puts [format "FAIL partition registers stand %.1f ps from the spine registers, over %s ps" $worst $::env(ENGINE_CLOCK_LIMIT)]
  exit 1
}
puts "partition and spine registers within $::env(ENGINE_CLOCK_LIMIT) ps"
