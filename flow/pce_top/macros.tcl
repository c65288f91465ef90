# Partition placement and sensor keep-out

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# Place the four partitions around the spine
foreach {name place} $engine_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] \
    -orientation $orientation -exact
  set box [[$block findInst $name] getBBox]
  puts "Placed $name at ([microns [$box xMin]], [microns [$box yMin]]) $orientation"
}

# Cut the rows under the sensor so that no tap or rail lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr { ($keepout_x1 - $row_x) / $site_width }]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL \
    $west_sites $site_width
  set east_start [expr { $row_x + [round_up [expr { $keepout_x2 - $row_x }] $site_width] }]
  odb::dbRow_create $block ${name}_east $site $east_start $row_y $orientation HORIZONTAL \
    [expr { ($row_end - $east_start) / $site_width }] $site_width
}

# Block cells and routing M1 to M7 over the sensor
set keepout [odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
puts "Sensor keep-out ([microns $keepout_x1], [microns $keepout_y1])\
  to ([microns $keepout_x2], [microns $keepout_y2])"
