# Macro clock pins ahead of the registers

set block [ord::get_db_block]
set lead $::env(MACRO_CLOCK_LEAD)

# Put the macro clock pins back on their clock net, behind a buffer of
# their own near the net's source
set sources [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 1 }]]
if {[llength $sources] != 1} {
  utl::error FLW 942 "macro clock pins came from [llength $sources] nets, and one tree serves one"
}
set source_net [$block findNet [lindex $sources 0]]
set port [lindex [$source_net getBTerms] 0]
lassign [$port getFirstPinLocation] found port_x port_y
set location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
set clock ""
foreach candidate [all_clocks] {
  if {[lsearch -exact [lmap pin [get_property $candidate sources] { get_full_name $pin }] [$port getName]] >= 0} {
    set clock [get_name $candidate]
  }
}
if {$clock eq ""} {
  utl::error FLW 945 "no clock starts at port [$port getName]"
}

set macro_pins {}
foreach entry $::macro_clock_pins {
  [$block findITerm [lindex $entry 0]] connect $source_net
  lappend macro_pins [sta::find_pin [lindex $entry 0]]
}

# Time the lead at the macros' own clock pins, behind any clock gate
if {[info exists ::macro_lead_pins]} {
  set lead_pins [lmap name $::macro_lead_pins { sta::find_pin $name }]
} else {
  set lead_pins $macro_pins
}
set macro_root [insert_buffer -buffer_cell $::env(MACRO_CLOCK_ROOT) -load_pins $macro_pins \
  -location $location -buffer_name macro_clock_root -net_name macro_clock]
set macro_net [[$block findITerm "[get_full_name $macro_root]/Y"] getNet]

# Build the macros' own tree
clock_tree_synthesis -clk_nets [list [$macro_net getName]] {*}$::env(MACRO_CTS_ARGS)
set_dont_touch $macro_root

# Mean arrivals of the macro pins and of the registers, late at the slow
# corner and early at the fast one
proc arrivals {pins clock} {
  estimate_parasitics -placement
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}] \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]
}

# Delay the register tree at its root until the macros lead it by the
# planned time at the slow corner. The tree builder ignores latency set on
# pins, so the lead is made here, with buffers that later steps keep.
set delays 0
while {1} {
  lassign [arrivals $lead_pins $clock] macro_slow macro_fast register_slow register_fast
  if {$register_slow - $macro_slow >= $lead - 10 || $delays >= 4} break
  set loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst [get_full_name $macro_root]]} {
      lappend loads [sta::find_pin [$iterm getName]]
    }
  }
  if {$delays > 0} {
    unset_dont_touch $delay
  }
  set delay [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DELAY) -load_pins $loads \
    -location $location -buffer_name register_clock_delay -net_name register_clock]
  set_dont_touch $delay
  incr delays
}
utl::info FLW 943 [format "macro clocks lead the registers by %.1f ps (slow) and %.1f ps (fast), with %d delay buffers at the register root" \
  [expr {$register_slow - $macro_slow}] [expr {$register_fast - $macro_fast}] $delays]
foreach pin $lead_pins {
  utl::info FLW 944 [format "%s at %.1f ps (slow), %.1f ps (fast)" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
