# Before the clock tree of the low-power partition

set block [ord::get_db_block]

# Release the placement regions, as in the released partitions
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Take every SRAM clock gate off the tree, so that the tree builder balances
# the registers alone. The post-tree hook hangs the gates on a tree of their
# own, which leads the registers at the macro clock pins behind the gates.
set ::macro_clock_pins {}
set ::macro_lead_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    set gate ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set gate [$term getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 973 "[$iterm getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::macro_clock_pins [list [$gate_clock getName] [[$gate_clock getNet] getName]]
    lappend ::macro_lead_pins [$iterm getName]
    $gate_clock disconnect
  }
}
utl::info FLW 974 "took [llength $::macro_clock_pins] SRAM clock gates off the tree"
