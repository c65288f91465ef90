# Placed partition: timing report and layout checks

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc count {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

# Load the placed database with its libraries and the flow constraints
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# Each mode's constraints must name only objects that exist
foreach sdc $::env(MODE_SDC_FILES) {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -all {not found} $messages]} {
    fail "[file tail $sdc] names objects that do not exist"
  }
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Unconstrained endpoints, unclocked registers and missing port delays
check_setup -verbose > $reports/check_setup.txt
set findings [string trim [read [set channel [open $reports/check_setup.txt]]]]
close $channel
source $::env(PROJECT_DIR)/scripts/constraint_gaps.tcl
set findings [constraint_gaps $findings spares]
if {$spares > 0} {
  puts "note: $spares spare flops with tied clocks are not counted as unclocked"
}
if {$findings ne ""} {
  puts $findings
  fail "check_setup reports gaps in the constraints"
}

# Setup and hold at the slow corner, ideal clocks
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $reports/setup_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/hold_endpoints.txt

# Every instance placed legally; macros inside the core
if {[catch {check_placement -verbose -report_file_name $reports/placement.txt} message]} {
  puts $message
  fail "check_placement finds illegal placement"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
}

# Every supply pin on its net, and each supply net in one piece
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  fail "$open_supply supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.txt} message]} {
    puts $message
    fail "supply net $net is not in one piece"
  }
}

# Cells by kind and threshold voltage, taps left out
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts tap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set cells [expr {[count $counts SL] + [count $counts L] + [count $counts R]}]
puts [format "cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%), taps %d, macros %d" $cells \
  [count $counts L] [count $counts R] [count $counts SL] \
  [expr {100.0 * [count $counts SL] / max($cells, 1)}] [count $counts tap] [count $counts macro]]
if {[count $counts SL] > 0.32 * $cells} {
  fail "SLVT cells exceed 32%"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "placed partition checks passed"
