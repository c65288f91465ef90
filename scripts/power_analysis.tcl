# Power of a layout at the typical corner, from a bench window's activity

set out $::env(POWER_OUT)
set started [clock seconds]
proc progress {message} {
  puts "power: $message ([expr {[clock seconds] - $::started}] s)"
}

# Views and the layout
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)

# Parasitics: the sign-off's extraction, or an estimate before routing
set parasitics $::env(POWER_PARASITICS)
switch $parasitics {
  spef {
    read_spef $::env(POWER_SPEF)
  }
  placement {
    source $::env(POWER_RC)
    estimate_parasitics -placement
  }
  global_route {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        error "[$net getName] is routed in $::env(POWER_DEF): take a routed layout's SPEF, or placement estimates"
      }
    }
    source $::env(POWER_RC)
    set_routing_layers -signal M2-$::env(POWER_TOP_LAYER)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    error "unknown parasitics '$parasitics' (spef, placement or global_route)"
  }
}

# Commands below give times in ns and loads in fF. The wire estimates
# above keep the kit's own units.
set_cmd_units -time ns -capacitance fF

# Drive each input and load each output as the sign-off's port entries say.
# Supply ports are skipped, since a load on one stops the timer.
source $::env(POWER_PORTS)
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  foreach rule $power_port_rules {
    lassign $rule pattern driver load_ff
    if {[string match $pattern $name]} {
      if {$direction eq "input"} {
        set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 0 -input_transition_fall 0 $port
      } else {
        set_load -pin_load $load_ff $port
      }
      break
    }
  }
}

progress "layout and parasitics read"

# A layout without its clock tree drives the clock pins over long nets,
# whose slews would make the timer clip their activity. Every clock pin
# then takes about the routed tree's slew instead.
set ideal $::env(POWER_IDEAL_CLOCKS)
if {$ideal eq "auto"} {
  set direct 0
  foreach {port period} $::env(POWER_CLOCKS) {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin is_clock]} {
        incr direct
      }
    }
  }
  set ideal [expr {$direct > 16 ? "yes" : "no"}]
  puts "power: $direct clock pins on the clock ports' nets, ideal clock slews: $ideal"
}
if {$ideal eq "yes"} {
  set clock_pins [get_pins -hierarchical -filter "is_clock==1" *]
  set_assigned_transition [expr {$::env(POWER_CLOCK_SLEW_PS) / 1000.0}] $clock_pins
  puts "power: [llength $clock_pins] clock pins at $::env(POWER_CLOCK_SLEW_PS) ps"
}

# Activity of the bench window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Count the pins whose activity came from the SAIF file
set pins 0
set annotated 0
set unannotated [open $out/unannotated.txt w]
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    } else {
      puts $unannotated [get_full_name $pin]
    }
  }
}
close $unannotated
puts "pins $pins, annotated from SAIF $annotated"
progress "activity counted"

# Power of every instance
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set registers {}
set clock_pins {}
foreach inst [get_cells *] {
  set power($inst) [sta::instance_power $inst $scene]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend registers $inst
      lappend clock_pins $pin
    }
  }
}

progress "instance power"

# Take the clock pins' share of the registers' internal power as the drop
# when their clock stops. The duty stays, so that leakage does not move.
# Read every duty before the first change, since a read after a change
# propagates the activities again.
set duties [lmap pin $clock_pins { lindex [get_property $pin activity] 1 }]
foreach pin $clock_pins duty $duties {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $registers {
  set stopped [sta::instance_power $inst $scene]
  set clock_pin($inst) [expr {[lindex $power($inst) 0] - [lindex $stopped 0]}]
}
progress "register power with stopped clocks"
foreach inst [get_cells *] {
  lassign $power($inst) internal switching leakage
  set share [expr {[info exists clock_pin($inst)] ? $clock_pin($inst) : 0.0}]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $share] \t]
}
close $table

# Connectivity for the split: masters, then instance pins and ports. The
# names keep the layout's escapes.
set block [ord::get_db_block]
set netlist [open $out/connections.tsv w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $masters [$master getName]]} {
    continue
  }
  dict set masters [$master getName] 1
  set liberty [get_lib_cells -quiet */[$master getName]]
  set buffer 0
  set inverter 0
  if {$liberty ni {"" NULL}} {
    set buffer [[lindex $liberty 0] is_buffer]
    set inverter [[lindex $liberty 0] is_inverter]
  }
  set sta_inst [get_cells [$inst getName]]
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $sta_inst] {
    set kind [expr {[get_property $pin is_register_clock] ? "register_clock" : ([get_property $pin is_clock] ? "clock" : "")}]
    if {$kind ne ""} {
      lappend clocks "[get_property $pin lib_pin_name]=$kind"
    }
  }
  puts $netlist [join [list master [$master getName] [$master getType] $buffer $inverter [join $clocks ,]] \t]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $netlist [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $netlist [join [list pin [$inst getName] [[$term getMTerm] getName] [$term getIoType] [$net getName]] \t]
  }
}
close $netlist
progress "connections"

# Summary
set summary [open $out/analysis.txt w]
puts $summary "parasitics $parasitics"
puts $summary "ideal_clocks $ideal"
puts $summary "pins $pins"
puts $summary "annotated $annotated"
puts $summary "instances [llength [get_cells *]]"
puts $summary "registers [llength $registers]"
close $summary
puts "power of [llength [get_cells *]] instances written to $out/instances.tsv"
