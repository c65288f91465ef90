# Scan chains in clock leaf order

set block [ord::get_db_block]

# Trace each chain from its scan_in pin to its scan_out pin, through the
# buffers and inverter pairs that repair put on its links
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        lappend ::scan_link_cells $inst
        return $found
      }
    }
  }
  return ""
}

set chains [dict create]
set ::scan_link_cells {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  set flops {}
  while {[set inst [scan_load $net]] ne ""} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > [llength [$block getInsts]]} {
      utl::error FLW 985 "scan chain $chain loops"
    }
  }
  set output_net [[$block findBTerm "$::env(SCAN_OUT)\[$chain\]"] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {![llength $flops] || $output_net ne $net} {
    utl::error FLW 985 "scan chain $chain does not reach $::env(SCAN_OUT)\[$chain\]"
  }
  dict set chains $chain $flops
}

# Driver of a flop's clock pin: a leaf buffer of the tree, or a clock gate
proc clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Order a chain's flops by leaf. The leaves follow the chain's band as the
# placement order did, west along the upper half and back east along the
# lower, and each leaf's flops follow one another from the one nearest the
# last flop of the leaf before.
proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set centres {}
  dict for {leaf insts} $leaves {
    lappend centres [list $leaf {*}[centre $insts]]
  }
  set centres [lsort -real -decreasing -index 2 $centres]
  set split [expr {([llength $centres] + 1) / 2}]
  set upper [lsort -real -decreasing -index 1 [lrange $centres 0 [expr {$split - 1}]]]
  set lower [lsort -real -increasing -index 1 [lrange $centres $split end]]
  set order {}
  lassign [lindex $upper 0] leaf x y
  foreach entry [concat $upper $lower] {
    set left [dict get $leaves [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance [distance [lindex $left 0] $x $y]
      for {set index 1} {$index < [llength $left]} {incr index} {
        set candidate [distance [lindex $left $index] $x $y]
        if {$candidate < $best_distance} {
          set best $index
          set best_distance $candidate
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      lassign [$inst getLocation] x y
      set left [lreplace $left $best $best]
    }
  }
  return [list $order [dict size $leaves]]
}

# Count the links whose two flops share a leaf
proc shared_links {order} {
  set shared 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[clock_leaf [lindex $order $index]] eq [clock_leaf [lindex $order [expr {$index - 1}]]]} {
      incr shared
    }
  }
  return $shared
}

# Length of a chain's links between flop origins, in microns
proc link_length {order} {
  set length 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [[lindex $order $index] getLocation] x y
    set length [expr {$length + [distance [lindex $order [expr {$index - 1}]] $x $y]}]
  }
  ord::dbu_to_microns $length
}

# Stitch each chain again in the new order. Its closing flop, the one
# nearest its scan_out pin, stays last, and so does its scan_in net.
set before 0
set after 0
set links 0
set length_before 0.0
set length_after 0.0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  set closer [lindex $flops end]
  set body [lrange $flops 0 end-1]
  incr before [shared_links $flops]
  set length_before [expr {$length_before + [link_length $flops]}]
  lassign [leaf_order $body] body leaves
  set order [concat $body [list $closer]]
  incr after [shared_links $order]
  set length_after [expr {$length_after + [link_length $order]}]
  incr links [expr {[llength $order] - 1}]

  set input_net [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net $input_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $record "$chain [$inst getName]"
  }
  utl::info FLW 986 "scan chain $chain: [llength $order] flops on $leaves leaves"
}
close $record
utl::info FLW 987 [format "scan links between flops of one leaf: %d of %d before, %d after; link length %.0f um before, %.0f um after" \
  $before $links $after $length_before $length_after]

# Remove the link cells that the old order left without loads
set dead 0
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $::scan_link_cells {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr dead
    } else {
      lappend kept $inst
    }
  }
  set ::scan_link_cells $kept
}
utl::info FLW 988 "removed $dead buffers and inverters that the old links left without loads"
