# Scan chains by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Place once, without timing, to learn where the scan flops go
global_placement -density [place_density_with_lb_addon]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 921 "$count scan flops cannot fill $chains chains"
}

# Close each chain with the free scan flop nearest its scan_out pin
# The scan outputs are not registered outside the partition, so the last flop
# of a chain must sit beside its pin to meet the scan_out budget.
set closers {}
for {set k 0} {$k < $chains} {incr k} {
  set pin_box [[lindex [[$block findBTerm "$::env(SCAN_OUT)\[$k\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach entry $flops {
    set distance [expr {abs([lindex $entry 1] - $pin_x) + abs([lindex $entry 2] - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend closers [lindex $flops $best]
  set flops [lreplace $flops $best $best]
}
set count [llength $flops]

# Cut the core into bands of equal count, north first
set flops [lsort -integer -decreasing -index 2 $flops]
set bands {}
for {set k 0} {$k < $chains} {incr k} {
  set from [expr {$k * $count / $chains}]
  set to [expr {($k + 1) * $count / $chains - 1}]
  lappend bands [lrange $flops $from $to]
}

# Order a band: west along its upper half, back east along its lower half
proc serpentine {band} {
  set band [lsort -integer -decreasing -index 2 $band]
  set split [expr {[llength $band] / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$split - 1}]]]
  set lower [lsort -integer -increasing -index 1 [lrange $band $split end]]
  return [concat $upper $lower]
}

# Net of a terminal, made if missing
proc terminal_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch chain k from scan_in[k] to scan_out[k]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
  set order [concat [serpentine [lindex $bands $k]] [list [lindex $closers $k]]]

  set input [$block findBTerm "$::env(SCAN_IN)\[$k\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::env(SCAN_IN)\[$k\]"]
    $input connect $net
  }

  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [terminal_net $block [$inst findITerm QN] "scan_chain_${k}_[$inst getId]"]
    puts $record "$k [$inst getName]"
  }

  # The output was tied low until now; drop its tie cell and any buffers
  set output [$block findBTerm "$::env(SCAN_OUT)\[$k\]"]
  set dead [$output getNet]
  if {$dead ne "NULL"} {
    $output disconnect
  }
  while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$dead getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} break
    if {$driver eq ""} {
      odb::dbNet_destroy $dead
      break
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead
    set dead $upstream
  }
  $output connect $net
  utl::info FLW 922 "scan chain $k: [llength $order] flops"
}
close $record
