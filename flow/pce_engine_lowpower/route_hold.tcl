# Hold stage after detailed routing

set block [ord::get_db_block]
set work $::env(RESULTS_DIR)/hold_stage
file mkdir $work
set margin $::env(ROUTE_HOLD_SLACK_MARGIN)
set ::clock_tree_built 1
source $::env(HOLD_SDC_FILE)
set_propagated_clock [all_clocks]

# Keep the spare ties whole, as in the repair after the tree
set spare_ties [get_cells -quiet spare_*_tie]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $spare_ties -filter "direction == output"]]

# Time the routed extraction, one SPEF read for each corner
proc time_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  return [worst_slack -min -corner fast]
}

# Buffer the ends under the margin, and only those, then route again the
# nets whose cells were added, changed or moved. Rerouting can take a few
# picoseconds back, so the stage repeats for up to three rounds.
set added {}
set round 0
set hold [time_routed $work/routed.spef]
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $work/routed_hold.txt
utl::info FLW 981 [format "routed: setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] $hold]
while {$hold < $margin - 0.5 && $round < 3} {
  incr round
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
  detailed_placement

  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend added $inst
    } elseif {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  set hold [time_routed $work/round$round.spef]
  utl::info FLW 982 [format "hold round %d: %d cells added or changed, %d nets routed again, hold %.1f ps (fast)" \
    $round $changed [dict size $nets] $hold]
}
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $work/hold_after.txt

# Setup through every added buffer
set worst_touched ""
foreach inst $added {
  foreach path [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay max -corner slow] {
    set slack [get_property $path slack]
    if {$worst_touched eq "" || $slack < $worst_touched} {
      set worst_touched $slack
    }
  }
}
utl::info FLW 983 [format "after %d hold rounds: %d buffers added, setup %.1f ps (slow), hold %.1f ps (fast), setup through the added buffers %s ps" \
  $round [llength $added] [worst_slack -max -corner slow] $hold \
  [expr {$worst_touched eq "" ? "n/a" : [format %.1f $worst_touched]}]]
