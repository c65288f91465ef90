# Metal-only ECO of the compact top: reserved rule values refused

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_base.odb 5_base.sdc
set block [ord::get_db_block]
set record [open $::env(ECO_RECORD) w]
set held_layers {M5 M6 M7 M8 M9}

# Net of an output pin, stopping on a missing one
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 960 "[$inst getName]/$pin has no net"
  }
  return [$term getNet]
}

# Layers that a net's wire uses, from its routing in the database
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0} {
      lappend layers [$layer getName]
    }
  }
  return [lsort $layers]
}

# Net after the port's input buffer, where the port has one
proc buffered_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# Nets that carry a signal: its own, and the outputs of the buffers and
# inverters that it drives. A new branch is tapped on the first whose wire
# lies on M1 to M4, since the router would otherwise reroute the net on the
# held layers. Returns the net and 1 for the signal, 0 for its inverse.
proc held_free {net} {
  foreach layer [wire_layers $net] {
    if {[lsearch $::held_layers $layer] >= 0} {
      return 0
    }
  }
  return 1
}

proc choose_tap {net allow_inverted label} {
  set taps [list $net 1]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $loads] {
    switch -glob [[$inst getMaster] getName] {
      BUF* {lappend taps [output_net $inst Y] 1}
      INV* {
        if {$allow_inverted} {
          lappend taps [output_net $inst Y] 0
        }
      }
    }
  }
  foreach {tap polarity} $taps {
    puts $::record "$label on [$tap getName] ([expr {$polarity ? {true} : {inverted}}]): [wire_layers $tap]"
    if {[held_free $tap]} {
      return [list $tap $polarity]
    }
  }
  utl::error FLW 968 "$label runs on the held layers on every net that carries it"
}

# Find the staging bits: priority is row bits 119:104 (lanes 13 and 14),
# action row bits 247:232 (lanes 29 and 30). The gates take their QN.
set signals {}
foreach {field first_lane} {P 13 A 29} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set lane [expr {$first_lane + $bit / 8}]
    set name "u_axi_slave.u_row_staging.g_lane\[$lane\].lane_q\[[expr {$bit % 8}]\]\$_SDFF_PP0_"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 961 "staging register $name not found"
    }
    dict set signals $field$bit [lindex [choose_tap [output_net $inst QN] 0 "staging bit $field$bit"] 0]
  }
}

# Find table bit 3 of the command, and the decode gate of the operation bit.
# Its output carries the operation bit and the strobes into the COMMAND
# decode and nothing else, so the refusal is joined there.
set table_bit [buffered_port_net {axi_wdata[11]}]
set operation [buffered_port_net {axi_wdata[31]}]

# Gates that a net reaches through buffers
proc gate_loads {net} {
  set gates {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set gates [concat $gates [gate_loads [output_net $inst Y]]]
    } else {
      lappend gates $inst
    }
  }
  return $gates
}

# The staging registers' data gates drive their D pins, through buffers
proc feeds_staging {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [gate_loads [$term getNet]] {
      if {[string match u_axi_slave.u_row_staging.* [$load getName]]} {
        return 1
      }
    }
  }
  return 0
}
set decode {}
foreach inst [gate_loads $operation] {
  if {![feeds_staging $inst]} {
    lappend decode $inst
  }
}
if {[llength $decode] != 1} {
  utl::error FLW 962 "axi_wdata\[31\] reaches [llength $decode] gates besides the staging registers' data gates"
}
set decode [lindex $decode 0]
set joined [output_net $decode Y]
puts $record "decode gate [$decode getName] ([[$decode getMaster] getName]), output net [$joined getName]"

# Tap table bit 3 where its wire lies on M1 to M4, in either polarity
lassign [choose_tap $table_bit 1 "table bit 3"] table_tap table_polarity
dict set signals [expr {$table_polarity ? "W11" : "W11N"}] $table_tap

# List the layers of every net that changes, before any spare is chosen
puts $record "\nnets that gain a load, and their layers in the base"
dict for {signal net} $signals {
  puts $record [format "%-4s %-12s %s" $signal [$net getName] [wire_layers $net]]
}
puts $record "joined net [$joined getName]: [wire_layers $joined]"
foreach layer [wire_layers $joined] {
  if {[lsearch $held_layers $layer] >= 0} {
    utl::error FLW 963 "the joined net [$joined getName] runs on $layer, which the ECO holds"
  }
}

# The change as spare gates: two 16-input ANDs of the staging bits from their
# QN outputs, the refusal, and the join. Each gate is {name type inputs}.
set gates {}
foreach field {P A} {
  set inputs {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend inputs $field$bit
  }
  lappend gates [list ${field}_and0 NOR2 [lrange $inputs 0 1]]
  lappend gates [list ${field}_and1 NOR2 [lrange $inputs 2 3]]
  lappend gates [list ${field}_and2 NOR2 [lrange $inputs 4 5]]
  lappend gates [list ${field}_and3 NOR2 [lrange $inputs 6 7]]
  lappend gates [list ${field}_and4 NOR2 [lrange $inputs 8 9]]
  lappend gates [list ${field}_and5 NOR3 [lrange $inputs 10 12]]
  lappend gates [list ${field}_and6 NOR3 [lrange $inputs 13 15]]
  lappend gates [list ${field}_nand0 NAND3 [list ${field}_and0 ${field}_and1 ${field}_and2]]
  lappend gates [list ${field}_nand1 NAND2 [list ${field}_and3 ${field}_and4]]
  lappend gates [list ${field}_nand2 NAND2 [list ${field}_and5 ${field}_and6]]
  lappend gates [list ${field}_all NOR3 [list ${field}_nand0 ${field}_nand1 ${field}_nand2]]
}
if {$table_polarity} {
  lappend gates {refuse AO22 {W11 P_all W11 A_all}}
} else {
  lappend gates {reserved NOR2 {P_all A_all}}
  lappend gates {refuse NOR2 {W11N reserved}}
}
lappend gates {decode_n INV {DECODE}}
lappend gates {accept NOR2 {decode_n refuse}}

# Free spares by type, as {instance x y}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> role]} continue
  if {$role eq "tie" || $role eq "flop"} continue
  set type [regsub {x\d.*$} [[$inst getMaster] getName] {}]
  set box [$inst getBBox]
  dict lappend free $type [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the pins on a net, the driver's where it has nothing else
proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 964 "net [$net getName] has no placed pin"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Map each gate onto the free spare of its type nearest to its inputs,
# in order, so that later gates sit by the spares that drive them
set nets $signals
set decode_pre [odb::dbNet_create $block eco_reserved_decode]
dict set nets DECODE $decode_pre
set gate_places {}
puts $record "\nspare cells used"
foreach gate $gates {
  lassign $gate name type inputs
  set x 0
  set y 0
  foreach input $inputs {
    if {$input eq "DECODE"} {
      set box [$decode getBBox]
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[dict exists $gate_places $input]} {
      set centre [dict get $gate_places $input]
    } else {
      set centre [net_centre [dict get $nets $input]]
    }
    set x [expr {$x + [lindex $centre 0]}]
    set y [expr {$y + [lindex $centre 1]}]
  }
  set x [expr {$x / [llength $inputs]}]
  set y [expr {$y / [llength $inputs]}]
  set best ""
  foreach candidate [dict get $free $type] {
    lassign $candidate inst spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "no free spare of type $type is left"
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  lassign $best inst spare_x spare_y
  dict set gate_places $name [list $spare_x $spare_y]
  dict set spare_of $name $inst
  puts $record [format "%-10s %-20s %-18s at (%.2f, %.2f) um, %.1f um from its inputs" $name [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $spare_x] [ord::dbu_to_microns $spare_y] [ord::dbu_to_microns $best_distance]]
  if {$name eq "accept"} {
    dict set nets $name $joined
  } else {
    dict set nets $name [odb::dbNet_create $block eco_reserved_$name]
  }
}

# Rewire: take each used spare's inputs off its tie, connect the gates, and
# put the accept gate between the decode gate and its loads
global_route -start_incremental
set ties {}
foreach gate $gates {
  lassign $gate name type inputs
  set inst [dict get $spare_of $name]
  unset_dont_touch [get_cells [$inst getName]]
  set pins [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 966 "[$inst getName] has [llength $pins] inputs, where $name needs [llength $inputs]"
  }
  foreach term $pins input $inputs {
    set tie [$term getNet]
    if {$tie ne "NULL" && [lsearch $ties $tie] < 0} {
      lappend ties $tie
    }
    $term disconnect
    $term connect [dict get $nets $input]
  }
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  if {[$output getNet] ne "NULL"} {
    utl::error FLW 967 "spare [$inst getName] already drives [[$output getNet] getName]"
  }
  $output connect [dict get $nets $name]
  set_dont_touch [get_cells [$inst getName]]
}
set driver [$decode findITerm Y]
$driver disconnect
$driver connect $decode_pre

# Route the joined net and the ties anew, on M2 to M4 only (M1 holds the
# pins); every
# other net keeps its wires, and only the new branches are added
foreach net [concat [list $joined] $ties] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [concat [list $joined $decode_pre] $ties [lmap gate $gates {dict get $nets [lindex $gate 0]}] [dict values $signals]] {
  set_net_routing -layers M2-M4 [get_nets [$net getName]]
}
# Fix the wires of every other net: the router may otherwise move a sound
# wire on a held layer to make way for a new branch (dont_touch did not stop
# it), and it keeps fixed wires where they are
set routed [concat [list $joined $decode_pre] $ties [lmap gate $gates {dict get $nets [lindex $gate 0]}] [dict values $signals]]
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed $net] >= 0} continue
  $net setWireType FIXED
  incr held_nets
}
puts $record "\nnets whose wires are fixed while the ECO routes: $held_nets"
puts $record "\nnets routed anew: [$joined getName] and the ties [lmap net $ties {$net getName}]"
puts $record "new nets: [lsort [lmap gate $gates {expr {[lindex $gate 0] eq "accept" ? [continue] : [[dict get $nets [lindex $gate 0]] getName]}}]] [$decode_pre getName]"
close $record
global_route -end_incremental

# Route the new branches in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
set_propagated_clock [all_clocks]

foreach net [$block getNets] {
  if {[lsearch -exact $routed $net] < 0 && ![$net isSpecial]} {
    $net setWireType ROUTED
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
