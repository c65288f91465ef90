# Timing view of a routed level on the sign-off's parasitics

# One corner a session, as the flow writes the partition's own views
foreach file $::env(LIBERTY_LIBS) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# Stop on a cell or block with signal pins and no timing view
set missing {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signal_pins
    }
  }
  if {$signal_pins > 0 && [llength [get_lib_cells -quiet $master]] == 0} {
    lappend missing $master
  }
}
if {[llength $missing] > 0} {
  puts "FAIL no timing view of [join $missing {, }]"
  exit 1
}

# Constraints without driving cells or case analysis, as in the flow's views
set channel [open $::env(LIBERTY_SDC)]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_(driving_cell|case_analysis)\s.*$} $constraints {} constraints
set ::clock_tree_built 1
uplevel #0 $constraints
set_propagated_clock [all_clocks]

# Read the sign-off's SPEF of this corner
source [file dirname [info script]]/parasitics.tcl
read_signoff_spef $::env(LIBERTY_SPEF)

# Write the view, and the LEF from one session
write_timing_model -library_name $::env(LIBERTY_NAME) -cell_name $::env(LIBERTY_CELL) $::env(LIBERTY_FILE)
puts "wrote $::env(LIBERTY_FILE)"

if {[info exists ::env(LIBERTY_LEF)] && $::env(LIBERTY_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LIBERTY_LEF)
  puts "wrote $::env(LIBERTY_LEF)"
}
