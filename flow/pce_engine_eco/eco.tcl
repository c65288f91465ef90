# Parity ECO on the frozen routed partition

set out $::env(ECO_OUT)
file mkdir $out

# Corners and the frozen database
define_corners slow fast
foreach file $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $file
}
foreach file $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $file
}
read_db $::env(ECO_FROZEN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Layout constraints, layers and cells
source $::env(ECO_RC_TCL)
set ::clock_tree_built 1
source $::env(ECO_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

# Time extracted wires, one SPEF read for each corner
proc time_extracted {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_corners $label
}

proc report_corners {label} {
  set text [format "%s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts $text
  lappend ::figures $text
}
set ::figures {}

time_extracted "frozen, extracted" $out/frozen.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out/frozen_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $out/frozen_hold.txt

# Record the frozen cells, net pins and wires
proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend terms [list PIN [$bterm getName]]
  }
  lsort $terms
}
set frozen_nets {}
set frozen_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set frozen_nets [$net getName] [net_terms $net]
  set wire [$net getWire]
  dict set frozen_wires [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
}

# Remove fill and open an incremental route
remove_fillers
global_route -start_incremental

# Find each bank's SRAMs, rule register and match register
set banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_(low|high)\.u_macro$} $name -> bank half]} {
    dict set banks $bank sram_$half $inst
  } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.rule\\?\[(\d+)\\?\]\$_DFF_P_$} $name -> bank bit]} {
    dict set banks $bank rule $bit $inst
  } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.rule_(hit|priority|action)(?:\\?\[(\d+)\\?\])?\$_DFF_P_$} $name -> bank field bit]} {
    dict set banks $bank match [list $field $bit] $inst
  }
}
if {[dict size $banks] == 0} {
  utl::error FLW 960 "no rule bank found in the frozen netlist"
}
dict for {bank parts} $banks {
  foreach key {sram_low sram_high rule match} {
    if {![dict exists $parts $key]} {
      utl::error FLW 961 "bank $bank has no $key"
    }
  }
  if {[dict size [dict get $parts rule]] != 256 || [dict size [dict get $parts match]] != 33} {
    utl::error FLW 962 "bank $bank has [dict size [dict get $parts rule]] rule flops and [dict size [dict get $parts match]] match flops, not 256 and 33"
  }
}
utl::info FLW 963 "found [dict size $banks] rule banks"

# Parity cells. XOR2x1 stands in for the smaller XOR2xp5, which the flow
# keeps out with the other xp cells and whose trees missed setup by 45 ps.
set xor_master [$db findMaster XOR2x1_ASAP7_75t_R]
set xnor_master [$db findMaster XNOR2x1_ASAP7_75t_R]
set or_master [$db findMaster OR2x2_ASAP7_75t_R]
set added {}

# Place a new cell at a point, for the legalizer to move to a site. Each new
# net is named after its driver with a suffix, because netlist readers refuse
# a cell and a net of the same name.
proc add_cell {master name x y inputs output} {
  global block added
  set inst [odb::dbInst_create $block $master $name]
  foreach pin {A B} net $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# XOR tree over one rule half. Neighbouring bits are paired level by level,
# as synthesis builds the reduction, so that the equivalence check with the
# patched netlist meets the same partial parities in both; a tree paired by
# place was left undecided. A QN output carries the inverted bit, and every
# two inversions cancel, so an odd count of them turns the root into an XNOR.
proc parity_tree {bank half flops} {
  global block xor_master xnor_master
  set nodes {}
  set inverted 0
  foreach inst $flops {
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    if {$output eq "QN"} {
      incr inverted
    }
    lassign [centre $inst] x y
    lappend nodes [list [[$inst findITerm $output] getNet] $x $y]
  }
  set level 0
  while {[llength $nodes] > 1} {
    incr level
    set next {}
    set index 0
    foreach {left right} $nodes {
      if {$right eq ""} {
        lappend next $left
        continue
      }
      set name "eco_bank${bank}_parity_${half}_${level}_${index}"
      set master $xor_master
      if {[llength $nodes] == 2 && $inverted % 2} {
        set master $xnor_master
      }
      set net [odb::dbNet_create $block "${name}_y"]
      set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
      set y [expr {([lindex $left 2] + [lindex $right 2]) / 2}]
      add_cell $master $name $x $y [list [lindex $left 0] [lindex $right 0]] $net
      lappend next [list $net $x $y]
      incr index
    }
    set nodes $next
  }
  return [lindex $nodes 0]
}

# Add each bank's trees, error OR and match ORs
set channels {}
dict for {bank parts} $banks {
  set rule [dict get $parts rule]
  set low {}
  set high {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend low [dict get $rule $bit]
    lappend high [dict get $rule [expr {$bit + 128}]]
  }
  lassign [parity_tree $bank low $low] low_net low_x low_y
  lassign [parity_tree $bank high $high] high_net high_x high_y

  # Place the error OR between tree roots and match flops
  set match_x 0.0
  set match_y 0.0
  dict for {field flop} [dict get $parts match] {
    lassign [centre $flop] x y
    set match_x [expr {$match_x + $x / 33}]
    set match_y [expr {$match_y + $y / 33}]
  }
  set error [odb::dbNet_create $block "eco_bank${bank}_error_y"]
  add_cell $or_master "eco_bank${bank}_error" \
    [expr {(($low_x + $high_x) / 2 + $match_x) / 2}] [expr {(($low_y + $high_y) / 2 + $match_y) / 2}] \
    [list $low_net $high_net] $error

  dict for {field flop} [dict get $parts match] {
    lassign $field field bit
    set data [$flop findITerm D]
    set old [$data getNet]
    set name "eco_bank${bank}_rule_${field}[expr {$bit eq "" ? "" : "_$bit"}]"
    set new [odb::dbNet_create $block "${name}_d"]
    $data disconnect
    $data connect $new
    lassign [centre $flop] x y
    add_cell $or_master $name $x $y [list $old $error] $new
  }

  # The channel between the bank's SRAMs, for the placement check. The
  # match flops stand at its mouth, so it reaches 2 um past the SRAM ends.
  set low_box [[dict get $parts sram_low] getBBox]
  set high_box [[dict get $parts sram_high] getBBox]
  set mouth [expr {2 * $dbu}]
  dict set channels $bank [list [expr {min([$low_box xMax], [$high_box xMax])}] [expr {[$low_box yMin] - $mouth}] \
    [expr {max([$low_box xMin], [$high_box xMin])}] [expr {[$low_box yMax] + $mouth}]]
}
utl::info FLW 964 "added [llength $added] cells for the parity check"

# Legalize new cells around locked frozen cells
proc legalize {} {
  global block frozen_cells
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Check that new cells stay in their channel
set outside 0
foreach inst $added {
  regexp {^eco_bank(\d+)_} [$inst getName] -> bank
  lassign [dict get $channels $bank] x1 y1 x2 y2
  set box [$inst getBBox]
  if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
    utl::warn FLW 965 "[$inst getName] lies outside the channel of bank $bank"
    incr outside
  }
}
if {$outside} {
  utl::error FLW 966 "$outside parity cells lie outside their bank channel"
}

# Nets whose pins changed or whose cells moved or changed size lose their
# wires, and the incremental route gives them new guides
proc changed_nets {} {
  global block frozen_cells frozen_nets
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_terms $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $frozen_cells [$inst getName]]
      if {[lindex $was 0] ne [[$inst getMaster] getName] || [lrange $was 1 2] ne [$inst getLocation]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}
proc unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unroute [changed_nets]
global_route -end_incremental

# Time the paths into the match flops
proc report_match_paths {label} {
  global banks
  set pins {}
  dict for {bank parts} $banks {
    dict for {field flop} [dict get $parts match] {
      lappend pins [sta::find_pin "[$flop getName]/D"]
    }
  }
  set text [format "%s, at the %d match flops: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $label [llength $pins] \
    [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack] \
    [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0] slack]]
  puts $text
  lappend ::figures $text
}

estimate_parasitics -global_routing
report_corners "parity cells placed, global routes"
report_match_paths "parity cells placed, global routes"
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out/placed_setup.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} > $out/placed_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out/placed_hold.txt

# Repair setup and hold at both corners on the global routes, with the
# frozen flow's margins. Frozen cells and untouched nets are held, so the
# repair works on the parity cells and the nets that they join, and frozen
# paths keep the slack that the frozen sign-off measured.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set touched {}
foreach net [changed_nets] {
  dict set touched $net 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
foreach object [concat $held_cells $held_nets] {
  $object setDoNotTouch 0
}
legalize
unroute [changed_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "repaired, global routes"
report_match_paths "repaired, global routes"

# Route the changed nets in detail, with the frozen flow's iterations
utl::teeStringBegin
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set route_log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  utl::error FLW 968 "the detailed route printed no violation count"
}
set violations [lindex $counts end]
set antennas [check_antennas]

# Fill again and join supply pins
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# Time the finished ECO
time_extracted "ECO, extracted" $out/final.spef
report_match_paths "ECO, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $out/eco_hold.txt

# Count changes against the frozen layout
set counts [dict create added 0 removed 0 moved 0 resized 0]
set added_masters {}
set present {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $frozen_cells $name]} {
    dict incr counts added
    dict incr added_masters [[$inst getMaster] getName]
    continue
  }
  lassign [dict get $frozen_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name was} $frozen_cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
  if {![dict exists $frozen_wires $name] || [dict get $frozen_wires $name] ne $now} {
    incr rerouted
  }
}

set report [open $out/eco_report.txt w]
foreach line [concat [list \
    "cells added [dict get $counts added], removed [dict get $counts removed], moved [dict get $counts moved], resized [dict get $counts resized] (fill left out)" \
    "cells added by master: [lsort -stride 2 $added_masters]" \
    "nets rerouted $rerouted" \
    "detailed route violations $violations, antenna violations $antennas"] $::figures] {
  puts $line
  puts $report $line
}
close $report

# Keep a failed route aside, where make does not take it for a result
if {$violations || $antennas} {
  write_db $out/failed.odb
  utl::error FLW 967 "the ECO route leaves $violations violations and $antennas antenna violations, see $out/failed.odb"
}

# Write the database, DEF and netlist
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_VERILOG)
