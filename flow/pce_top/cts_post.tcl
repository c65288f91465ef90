# After the clock tree

# Port budgets against the built tree. The stock flow has dropped SDC_FILE
# by this stage, so the constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set engine_names {u_engine_nw u_engine_ne u_engine_sw u_engine_se}

# Partition latencies and the arrival procs
source [file join [file dirname [info script]] engine_clocks.tcl]
set latencies [read_engine_latencies $::env(ENGINE_LATENCY_DIR)]

# Delay the partition clock pins of each branch until their registers meet
# the spine registers' mean arrival. The tree builder balances a partition
# by the latest register latency of its view, which lies above the mean,
# and ignores latency set on pins, so the rest is made here with buffers
# that later steps keep. Each buffer takes the size that leaves the least
# gap at the worse corner.
report_engine_clocks $engine_names $latencies
set tolerance $::env(ENGINE_CLOCK_TOLERANCE)
set middle [microns [expr { ($spine_west + $spine_east) / 2 }]]
foreach pair {{u_engine_nw u_engine_ne} {u_engine_sw u_engine_se}} {
  set pins [lmap name $pair { get_pins $name/clk }]
  set first [lindex $pair 0]/clk
  lassign [[$block findITerm $first] getAvgXY] found x pin_y
  set gap [branch_gap $first $latencies]
  set delays 0
  while { $gap < -$tolerance && $delays < 4 } {
    set driver [[[[$block findITerm $first] getNet] getFirstOutput] getInst]
    unset_dont_touch [get_cells [$driver getName]]
    set delay [insert_buffer -buffer_cell [lindex $::env(ENGINE_CLOCK_DELAY_CELLS) 0] -load_pins $pins \
      -location [list $middle [microns $pin_y]] -buffer_name engine_clock_delay -net_name engine_clock]
    set_dont_touch [get_cells [$driver getName]]
    incr delays
    set best ""
    foreach cell $::env(ENGINE_CLOCK_DELAY_CELLS) {
      replace_cell $delay $cell
      estimate_parasitics -placement
      set trial [branch_gap $first $latencies]
      if { $best eq "" || abs($trial) < abs($best_gap) } {
        set best $cell
        set best_gap $trial
      }
    }
    replace_cell $delay $best
    set_dont_touch $delay
    estimate_parasitics -placement
    if { abs($best_gap) >= abs($gap) } {
      utl::warn FLW 963 "a delay on [join $pair " and "] leaves [format %.1f $best_gap] ps against [format %.1f $gap] ps without it"
    }
    set gap $best_gap
  }
  utl::info FLW 962 [format "%s: %d delay buffers, partition registers %+.1f ps from the spine mean at the worse corner" \
    [join $pair " and "] $delays $gap]
}
report_engine_clocks $engine_names $latencies

# Read the budgets again, since the delays load the tree
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
