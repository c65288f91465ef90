# Functional timing of a routed partition at both corners

define_corners slow fast
foreach file $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $file
}
foreach file $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $file
}
read_db $::env(TIMING_ODB)

# Extract the routed wires and read them once for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TIMING_SPEF)
read_spef -corner slow $::env(TIMING_SPEF)
read_spef -corner fast $::env(TIMING_SPEF)

# Functional constraints, with port budgets against the extracted tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
set channel [open $::env(TIMING_REPORT) w]
set line [format "%s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast, %s" \
  $::env(TIMING_LABEL) \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [file tail $::env(TIMING_SDC)]]
puts $line
puts $channel $line
close $channel
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} >> $::env(TIMING_REPORT)
