# Synthesis of one level

# Inputs from the environment
set top $env(DESIGN_NAME)
set results $env(SYNTH_RESULTS)
set platform $env(PLATFORM_DIR)
file mkdir $results

set_thread_count $env(NUM_CORES)

# Read slow-corner cells, then the SRAM views, whose units come last
foreach file $env(SYNTH_CELL_LIBS) {
  read_liberty $file
}
foreach file $env(SYNTH_MACRO_LIBS) {
  read_liberty $file
}
set_dont_use $env(SYNTH_DONT_USE)

# Read layout views for the wire estimate
read_lef $env(TECH_LEF)
foreach file $env(SYNTH_LEFS) {
  read_lef $file
}
flow_source $platform/setRC.tcl

# Synchronous resets, and a tie cell for each constant output
set_reset_inputs $env(SYNTH_RESETS)
set_tie_cells -per_port

# Keep register names and polarity for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the clock gates that the source instantiates
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Read the flow constraints; the port budget helper lives outside the project
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Build
synthesize -stages $results/stages
report_results
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt

# Write the netlist and the register record
write_netlist $results/synth.v
write_register_record $results/synth_registers.tsv
