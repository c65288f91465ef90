# Before the clock tree

set block [ord::get_db_block]

# Release the placement regions. They have done their work in global
# placement, and the tree's buffers, which join no group, would otherwise be
# kept out of them and drive their registers from the region's edge.
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 940 "released $released placement regions"

# Take every macro clock pin off its net, so that the tree builder balances
# the registers alone. The post-tree hook hangs the pins back on the
# register tree, ahead of the registers.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    lappend ::macro_clock_pins [list [$iterm getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "took [llength $::macro_clock_pins] macro clock pins off the tree"
