# Hold stage after detailed routing

set block [ord::get_db_block]
set work $::env(RESULTS_DIR)/hold_stage
file mkdir $work

# Time the routed extraction, one SPEF read for each corner
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/routed.spef
read_spef -corner slow $work/routed.spef
read_spef -corner fast $work/routed.spef
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $work/routed_hold.txt
set routed_hold [worst_slack -min -corner fast]
utl::info FLW 981 [format "routed: setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] $routed_hold]

# Keep the spare ties whole, as in the repair after the tree
set spare_ties [get_cells -quiet spare_*_tie]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $spare_ties -filter "direction == output"]]

# Buffer the ends under the margin on the extracted wires, and only those
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement

# Route again the nets whose cells were added, changed or moved
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst [concat $added $changed] {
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
utl::info FLW 982 "hold stage: [llength $added] buffers added, [llength $changed] cells changed or moved, [dict size $nets] nets routed again"
if {[llength $added] + [llength $changed] > 0} {
  detailed_route {*}$::all_args
}

# Time the result, and setup through every added buffer
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/hold.spef
read_spef -corner slow $work/hold.spef
read_spef -corner fast $work/hold.spef
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $work/hold_after.txt
set worst_touched ""
foreach inst $added {
  set path [lindex [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay max -corner slow] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  if {$worst_touched eq "" || $slack < $worst_touched} {
    set worst_touched $slack
  }
}
utl::info FLW 983 [format "after the hold stage: setup %.1f ps (slow), hold %.1f ps (fast), setup through the added buffers %s ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
  [expr {$worst_touched eq "" ? "n/a" : [format %.1f $worst_touched]}]]
