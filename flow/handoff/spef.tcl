# Parasitics of a routed layout

# Load the timing views of every cell and block before the extraction. The
# router extracts less wire resistance without them (18% less on the median
# net of the compact top, run r21), and the level's timing views are written
# on the extraction with them.
foreach file $::env(SPEF_LIBS) {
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

# Extract the routed wires with the kit's rules, which hold one corner
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "wrote $::env(SPEF_FILE)"
