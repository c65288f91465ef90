# Timing view and LEF of a routed partition

# One corner a session: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top
foreach file $::env(ABSTRACT_LIBS) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# Constraints without driving cells or case analysis. A driving cell on the
# clock port would enter every arc of the view, and the top gives the real
# drivers; without case analysis the view keeps the scan arcs for shift.
set channel [open $::env(ABSTRACT_SDC)]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_(driving_cell|case_analysis)\s.*$} $constraints {} constraints
set ::clock_tree_built 1
uplevel #0 $constraints
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Timing view of this corner
write_timing_model -library_name $::env(ABSTRACT_NAME) -cell_name $::env(DESIGN_NAME) $::env(ABSTRACT_LIB)
puts "wrote $::env(ABSTRACT_LIB)"

# LEF, with every occupied layer blocked
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "wrote $::env(ABSTRACT_LEF)"
}
