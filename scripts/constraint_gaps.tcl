# Gaps that check_setup reports

# Return the report less the spare flops' clock pins, which are tied low by
# design, and set the named variable to their count. Any other unclocked
# register still counts.
proc constraint_gaps {report spares_name} {
  upvar $spares_name spares
  set kept {}
  set spares 0
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+/)?spare_\d+_flop/CLK$} $line]} {
      incr spares
      continue
    }
    lappend kept $line
  }
  return [string trim [regsub -all {Warning: There (?:are|is) \d+ unclocked register/latch pins?\.\s*(?=Warning:|$)} [join $kept \n] ""]]
}
