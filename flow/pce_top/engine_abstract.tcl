# Partition abstract for the top

# Read the placed partition with one corner's cell views
foreach file $::env(ENGINE_LIBS) {
  read_liberty $file
}
foreach file $::env(ENGINE_LEFS) {
  read_lef $file
}
read_def $::env(ENGINE_DEF)

# Take the functional constraints without their driving cells. A driving
# cell on the clock port would enter every arc of the model, and the top
# gives the real drivers.
set channel [open $::env(ENGINE_SDC)]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
eval $constraints

# Write the timing view of this corner
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pce_engine_$::env(ENGINE_CORNER) -cell_name pce_engine $::env(MODEL_FILE)
puts "Wrote $::env(MODEL_FILE)"

# Write the LEF once, with every occupied layer blocked
if { [info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "Wrote $::env(ABSTRACT_LEF)"
}
