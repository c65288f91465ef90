# Mean register clock latency of a routed partition

# One corner a session, as for the timing views
foreach file $::env(LATENCY_LIBS) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# Constraints without driving cells or case analysis, as the views are
# written, so that the latency counts from the clock pin
set channel [open $::env(LATENCY_SDC)]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_(driving_cell|case_analysis)\s.*$} $constraints {} constraints
set ::clock_tree_built 1
uplevel #0 $constraints
set_propagated_clock [all_clocks]

# Extract the routed wires and take the mean over the registers for each
# slew at the clock pin, one line "slew latency" each
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set channel [open $::env(LATENCY_FILE) w]
foreach slew $::env(LATENCY_SLEWS) {
  set_input_transition $slew [get_ports $::env(LATENCY_CLOCK)]
  set latency [mean_clock_arrival $::env(LATENCY_CLOCK)]
  puts $channel [format "%.1f %.1f" $slew $latency]
  puts [format "mean register clock latency of %s at %.1f ps of slew: %.1f ps" $::env(LATENCY_CLOCK) $slew $latency]
}
close $channel
