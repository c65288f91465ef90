# Picture of the routed top

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Find the partitions and the spine, channel and bands between them
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 4 } {
  utl::error FLW 980 "found [llength $partitions] partitions, not 4"
}
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set spine_west [$die xMin]
set spine_east [$die xMax]
set channel_south [$die yMin]
set channel_north [$die yMax]
set north_band [$die yMin]
set south_band [$die yMax]
# Sort the partitions by their centres, since the compact top's south row
# reaches past the die's middle line
foreach inst $partitions {
  set box [$inst getBBox]
  if { ([$box xMin] + [$box xMax]) / 2 < $middle_x } {
    set spine_west [expr { max($spine_west, [$box xMax]) }]
  } else {
    set spine_east [expr { min($spine_east, [$box xMin]) }]
  }
  if { ([$box yMin] + [$box yMax]) / 2 < $middle_y } {
    set channel_south [expr { max($channel_south, [$box yMax]) }]
    set south_band [expr { min($south_band, [$box yMin]) }]
  } else {
    set channel_north [expr { min($channel_north, [$box yMin]) }]
    set north_band [expr { max($north_band, [$box yMax]) }]
  }
}

# Find the sensor keep-out, the one placement blockage
set blockages [$block getBlockages]
if { [llength $blockages] != 1 } {
  utl::error FLW 981 "found [llength $blockages] placement blockages, not the sensor keep-out alone"
}
set keepout [[lindex $blockages 0] getBBox]

# Find the clock trunk: the port net, the trunk and branch nets, and the
# nets that end at the partition clock pins
set trunk_nets [list [[$block findBTerm clk] getNet]]
foreach net [$block getNets] {
  if { [string match clock_trunk* [$net getName]] || [string match clock_north* [$net getName]] \
         || [string match clock_south* [$net getName]] } {
    lappend trunk_nets $net
  }
}
foreach inst $partitions {
  lappend trunk_nets [[$inst findITerm clk] getNet]
}
puts "clock trunk: [llength $trunk_nets] nets"

# Positions in microns for the labels
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
set spine_x [um [expr { ($spine_west + $spine_east) / 2 }]]

# Label the regions and the trunk, then save the picture
gui::show {
  foreach inst $partitions {
    set box [$inst getBBox]
    gui::add_label [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [um [expr { ([$box yMin] + [$box yMax]) / 2 - 16 * $dbu }]] [$inst getOrient] center white 12
  }
  set band_x [um [expr { [$die xMin] + 60 * $dbu }]]
  gui::add_label $band_x [um [expr { ($north_band + [$die yMax]) / 2 }]] "north band" center white 14
  gui::add_label $band_x [um [expr { ($south_band + [$die yMin]) / 2 }]] "south band" center white 14

  set spine_y [expr { ($south_band + $channel_south) / 2 }]
  gui::add_label $spine_x [um [expr { $spine_y + 20 * $dbu }]] spine center white 14
  gui::add_ruler [um $spine_west] [um $spine_y] [um $spine_east] [um $spine_y]

  set channel_x [expr { [$die xMin] + 120 * $dbu }]
  gui::add_ruler [um $channel_x] [um $channel_south] [um $channel_x] [um $channel_north]
  gui::add_label [um [expr { $channel_x + 5 * $dbu }]] [um [expr { ($channel_south + $channel_north) / 2 }]] \
    channel "left center" white 12

  gui::add_label [um [expr { ([$keepout xMin] + [$keepout xMax]) / 2 }]] [um [expr { [$keepout yMax] + 2 * $dbu }]] \
    "sensor keep-out" "bottom center" white 12
  gui::add_ruler [um [$keepout xMax]] [um [expr { [$keepout yMax] / 2 }]] \
    [um $spine_west] [um [expr { [$keepout yMax] / 2 }]]

  foreach net $trunk_nets {
    gui::highlight_net [$net getName] 1
  }
  gui::add_label [expr { $spine_x + 24 }] [um [expr { ($north_band + [$die yMax]) / 2 }]] "clock trunk" \
    "left center" yellow 14

  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {"Instances/Physical/*" false} \
    $::env(PICTURE_FILE)
} false
