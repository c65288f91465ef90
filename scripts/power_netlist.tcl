# Netlist of a layout for the activity run

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# Leave out fill, taps and decaps, which have no signal pin
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set signals 0
    foreach term [$cell getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$cell getName]
    }
  }
}
set written $::env(POWER_NETLIST).written
write_verilog -remove_cells $physical $written

# Rename the module where the bench keeps the RTL beside the netlist
set design [[ord::get_db_block] getName]
set module $::env(POWER_NETLIST_MODULE)
set in [open $written]
set text [read $in]
close $in
if {![regsub "(^|\n)module $design " $text "\\1module $module " text]} {
  utl::error FLW 970 "no module $design in the written netlist"
}
set out [open $::env(POWER_NETLIST) w]
puts -nonewline $out $text
close $out
file delete $written
puts "netlist of $design as module $module, [llength [[ord::get_db_block] getInsts]] instances, physical cells left out: [llength $physical] masters"
