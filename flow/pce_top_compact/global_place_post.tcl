# After global placement of the compact top

source $::env(PROJECT_DIR)/flow/common/spare_cells.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Find the partitions' north edge, and the spine between the north pair
set top_edge 0
set spine_west [$die xMin]
set spine_east [$die xMax]
set north_partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top_edge [expr {max($top_edge, [$box yMax])}]
  if {[$box yMin] < $middle_y} continue
  lappend north_partitions $inst
  if {[$box xMax] < $middle_x} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
if {[llength $north_partitions] != 2} {
  utl::error FLW 955 "found [llength $north_partitions] north partitions, where two were expected"
}

# Cover the north band at the dense reach
set dense [list [spare_rect_text [$core xMin] $top_edge [$core xMax] [$core yMax]]]

# Hold the spine's tightest section clear of groups
lassign $::env(TOP_SPARE_HELD_Y) held_low held_high
set held [list [spare_rect_text $spine_west [ord::microns_to_dbu $held_low] $spine_east [ord::microns_to_dbu $held_high]]]
utl::info FLW 956 "spine section held clear of spare groups: $held"

# Put six groups or more within reach of the staging registers
set staging {}
foreach inst [$block getInsts] {
  if {[string match u_axi_slave.u_row_staging.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend staging $inst
  }
}
if {[llength $staging] == 0} {
  utl::error FLW 957 "no staging register found"
}

insert_spare_groups $dense $held $staging 6
