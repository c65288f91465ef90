# After global placement of the low-power top

set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Spine between the north pair of partitions
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $middle_y} continue
  if {[$box xMax] < $middle_x} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}

# Route this placement globally and find the spine's fullest row of gcells:
# the mean use of the signal layers' capacity over the spine's width
global_route -allow_congestion
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend layers $layer
  }
}
set columns {}
set index 0
foreach x [$grid getGridX] {
  if {$x >= $spine_west && $x < $spine_east} {
    lappend columns $index
  }
  incr index
}
set rows [$grid getGridY]
set peak -1.0
set peak_y 0
for {set row 0} {$row < [llength $rows]} {incr row} {
  set used 0.0
  set capacity 0.0
  foreach column $columns {
    foreach layer $layers {
      set used [expr {$used + [$grid getUsage $layer $column $row]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
  }
  if {$capacity > 0 && $used / $capacity > $peak} {
    set peak [expr {$used / $capacity}]
    set peak_y [lindex $rows $row]
  }
}
if {$peak < 0} {
  utl::error FLW 991 "the global route gave the spine no capacity"
}

# Hold the section around the peak clear of spare groups, and record it for
# the floorplan check
set half $::env(TOP_SPARE_HELD_HALF)
set peak_y [ord::dbu_to_microns $peak_y]
set ::env(TOP_SPARE_HELD_Y) [format "%.1f %.1f" [expr {$peak_y - $half}] [expr {$peak_y + $half}]]
set record [open $::env(RESULTS_DIR)/spare_held.txt w]
puts $record $::env(TOP_SPARE_HELD_Y)
close $record
utl::info FLW 992 [format "spine use peaks at %.0f%% at y = %.1f um; held section %s um" [expr {100 * $peak}] $peak_y $::env(TOP_SPARE_HELD_Y)]

# Spare groups as in the compact top
source $::env(PROJECT_DIR)/flow/pce_top_compact/global_place_post.tcl
