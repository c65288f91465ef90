# Top die and core from the partition outline

source [file join [file dirname [info script]] geometry.tcl]
source $::env(PROJECT_DIR)/flow/common/dont_use.tcl

# Set the outline before the flow initializes the floorplan
set ::env(DIE_AREA) "0 0 [microns $die_width] [microns $die_height]"
set ::env(CORE_AREA) "[microns $margin] [microns $margin]\
  [microns [expr { $die_width - $margin }]] [microns [expr { $die_height - $margin }]]"
puts "Top die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts "Partition [microns $engine_width] x [microns $engine_height] um,\
  spine [microns [expr { $spine_east - $spine_west }]] um,\
  channel [microns $channel] um"
