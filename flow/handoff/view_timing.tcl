# Port group slack of one level and corner

# Port groups of each level, as the level's constraints group them
set port_groups(pce_engine) {
  reset input {rst_n}
  key input {key_valid key_data[*]}
  row_commands input {row_valid row_write row_table[*] row_address[*] row_word[*] row_wdata[*]}
  row_read_return output {row_rvalid row_rdata[*]}
  results output {result_valid result_hit result_priority[*] result_action[*]}
  scan_inputs input {scan_en scan_in[*]}
  scan_outputs output {scan_out[*]}
}
set port_groups(pce_top) {
  keys input {key_valid key_data[*] key_tag[*]}
  key_ready output {key_ready}
  results output {result_valid result_hit result_priority[*] result_action[*] result_tag[*]}
  axi_inputs input {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}
  axi_outputs output {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
  control input {rst_n clk_axi_phase}
  scan_inputs input {scan_en scan_in[*]}
  scan_outputs output {scan_out[*]}
}
set level $::env(VIEW_LEVEL)
set role $::env(VIEW_ROLE)
set work $::env(VIEW_WORK)
puts "timing $level on its $role at the $::env(VIEW_CORNER) corner"

# Load one corner and the design
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_verilog $::env(VIEW_NETLIST)
if {$role eq "layout"} {
  link_design $level
  source [file dirname [info script]]/parasitics.tcl
  read_signoff_spef $::env(VIEW_SPEF)
} else {
  link_design ${level}_harness

  # Check that every harness port reaches one pin of the view, and every pin a port
  set connected 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] != 1} {
      puts "FAIL harness port $name reaches no pin of the view"
      exit 1
    }
    incr connected
  }
  if {$connected != [llength [get_pins u_block/*]]} {
    puts "FAIL the view has [llength [get_pins u_block/*]] pins and the harness $connected ports"
    exit 1
  }
}

# Drop case analysis from the level's constraints. The views are written
# without it, so both sides are timed with the scan arcs in place.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_case_analysis\s} $line]} {
    puts "dropped: $line"
    continue
  }
  lappend kept $line
}
set timed_sdc $work/$role.sdc
set channel [open $timed_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "reading $timed_sdc"
read_sdc $timed_sdc

# Chip-level constraints of the harness, with the block's instance and the
# chip's AXI clock named as such a file expects
if {$role eq "harness" && [info exists ::env(VIEW_EXTRA_SDC)] && $::env(VIEW_EXTRA_SDC) ne ""} {
  set pce_top_instance u_block
  set axi_clock axi_clk
  puts "reading $::env(VIEW_EXTRA_SDC)"
  source $::env(VIEW_EXTRA_SDC)
}

# Worst setup and hold slack of each port group, in ps
proc worst_slack {direction ports delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
  }
  set worst ""
  set where ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$worst eq ""} {
    return [list none ""]
  }
  return [list [format %.2f $worst] $where]
}

set grouped {}
set channel [open $::env(VIEW_SLACKS) w]
puts $channel "group,direction,ports,setup_ps,hold_ps,setup_path,hold_path"
foreach {group direction patterns} $port_groups($level) {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "FAIL group $group matches no port"
    exit 1
  }
  foreach port $ports {
    lappend grouped [get_full_name $port]
  }
  lassign [worst_slack $direction $ports max] setup setup_path
  lassign [worst_slack $direction $ports min] hold hold_path
  puts $channel "$group,$direction,[llength $ports],$setup,$hold,$setup_path,$hold_path"
  puts [format "%-16s %-6s %4d ports  setup %9s  hold %9s" $group $direction [llength $ports] $setup $hold]
}
close $channel

# Every port but the clock in exactly one group
set clock_ports [get_full_name [get_ports clk]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set count [llength [lsearch -all -exact $grouped $name]]
  if {$count != 1} {
    puts "FAIL port $name is in $count port groups"
    exit 1
  }
}
puts "wrote $::env(VIEW_SLACKS)"

# Worst setup path from each chosen port. The layout gives it with and
# without the clock reconvergence pessimism credit, and names the endpoint.
if {[info exists ::env(VIEW_PATHS)] && $::env(VIEW_PATHS) ne ""} {
  set ports [get_ports $::env(VIEW_PATHS)]
  if {[llength $ports] == 0} {
    puts "FAIL $::env(VIEW_PATHS) matches no port"
    exit 1
  }
  set credits [expr {$role eq "layout" ? {1 0} : {1}}]
  foreach crpr $credits {
    set sta_crpr_enabled $crpr
    foreach port $ports {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "FAIL no setup path from [get_full_name $port]"
        exit 1
      }
      set path [lindex $paths 0]
      dict set path_slack [get_full_name $port] $crpr [format %.2f [get_property $path slack]]
      dict set path_end [get_full_name $port] [get_full_name [get_property $path endpoint]]
    }
  }
  set sta_crpr_enabled 1
  set channel [open $::env(VIEW_PATH_TABLE) w]
  puts $channel "port,setup_ps,setup_without_credit_ps,endpoint"
  dict for {name slacks} $path_slack {
    set plain [expr {[dict exists $slacks 0] ? [dict get $slacks 0] : [dict get $slacks 1]}]
    puts $channel "$name,[dict get $slacks 1],$plain,[dict get $path_end $name]"
  }
  close $channel
  puts "wrote $::env(VIEW_PATH_TABLE): [llength $ports] ports"
}
if {$role ne "layout"} {
  exit 0
}

# Harness constraints from the level's own. A port delay that counts from a
# reference register moves by that register's clock arrival, the late one for
# -max and the early one for -min, as the timer takes them here. An input
# delay grows by it and an output delay shrinks by it, so that both count
# from the clock pin, as the view's arcs do.
#
# The view's setup and hold arcs carry the level's derates already, and its
# clock-to-output arcs carry none (their late and early tables are the
# layout's paths divided by 1.05 and 0.95). The level's plain derates are
# therefore kept, which the timer puts on cell and net delays but not on
# checks, and the derates of single library cells inside the block are
# dropped. An internal generated clock becomes a virtual clock with the same
# edges.
#
# On an input delay against a generated clock, the timer credits the clock
# reconvergence pessimism of the path up to the generated clock's pin, shared
# by the reference register and the capturing one (39.5 ps on the frozen
# top's AXI4-Lite inputs and 45.0 ps on the compact top's at the slow corner).
# It credits none against clk and none on output delays. The view cannot
# carry that credit, so the harness delay takes it in: less on -max and more
# on -min. A second file leaves it out, as a chip run with the views does.
set harness {}
set plain_delays {}
set arrivals {}
foreach line $kept {
  if {[regexp {^\s*(#|$)} $line]} {
    lappend harness $line
  } elseif {[regexp {^current_design\s} $line]} {
    lappend harness "current_design ${level}_harness"
  } elseif {[regexp {^set_timing_derate\s.*\[get_lib_cells} $line]} {
    continue
  } elseif {[regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
    lappend harness $line
  } elseif {[regexp {^create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports \{(\S+)\}\]\s+-edges\s+\{(\d+) (\d+) (\d+)\}\s+\[get_pins \{([^\}]+)\}\]$} $line -> name source first second third root]} {
    if {![info exists port_period($source)]} {
      puts "FAIL no clock on port $source for: $line"
      exit 1
    }
    set half [expr {$port_period($source) / 2.0}]
    set period [expr {($third - $first) * $half}]
    set rise [expr {($first - 1) * $half}]
    set fall [expr {($second - 1) * $half}]
    lappend harness "create_clock -name $name -period $period -waveform {$rise $fall}"
    set virtual($name) 1
    set credit($name) [expr {[get_property [get_pins $root] arrival_max_rise] - [get_property [get_pins $root] arrival_min_rise]}]
    puts [format "clock reconvergence credit of %s at %s: %.2f ps" $name $root $credit($name)]
  } elseif {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]} $line -> name]} {
    if {![info exists virtual($name)]} {
      lappend harness $line
    }
  } elseif {[regexp {^(set_input_delay|set_output_delay) ([-\d.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay before pin after]} {
    if {[regexp {(^| )-max( |$)} $before]} {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
    } elseif {[regexp {(^| )-min( |$)} $before]} {
      set arrival [get_property [get_pins $pin] arrival_min_rise]
    } else {
      puts "FAIL a port delay with neither -min nor -max: $line"
      exit 1
    }
    if {$arrival eq "" || ![string is double $arrival]} {
      puts "FAIL no clock arrival at $pin"
      exit 1
    }
    dict set arrivals $pin,[lindex [regexp -inline -- {-m(ax|in)} $before] 0] $arrival
    if {$command eq "set_output_delay"} {
      set arrival [expr {-$arrival}]
    }
    set plain_arrival $arrival
    if {$command eq "set_input_delay" && [regexp {\[get_clocks \{(\S+)\}\]} $before -> clock] && [info exists credit($clock)]} {
      set arrival [expr {[regexp -- {-max} $before] ? $arrival - $credit($clock) : $arrival + $credit($clock)}]
    }
    lappend harness "$command [format %.6f [expr {$delay + $arrival}]] $before $after"
    dict set plain_delays [expr {[llength $harness] - 1}] "$command [format %.6f [expr {$delay + $plain_arrival}]] $before $after"
  } elseif {[regexp {^create_clock -name \S+ -period ([\d.]+) \[get_ports \{(\S+)\}\]$} $line -> period port]} {
    set port_period($port) $period
    lappend harness $line
  } elseif {[regexp {^(set_units|set_clock_uncertainty|set_driving_cell|set_load|set_input_delay|set_output_delay|set_propagated_clock)\s} $line]} {
    lappend harness $line
  } else {
    puts "FAIL no harness form for: $line"
    exit 1
  }
}
dict for {key arrival} $arrivals {
  puts [format "reference clock arrival %s: %.2f ps" $key $arrival]
}
set channel [open $::env(VIEW_HARNESS_SDC) w]
puts $channel "# Generated by flow/handoff/view_timing.tcl from [file tail $::env(VIEW_SDC)] and the reference clock arrivals of its layout"
puts $channel [join $harness "\n"]
close $channel
puts "wrote $::env(VIEW_HARNESS_SDC)"

# Harness constraints without the credit
dict for {index line} $plain_delays {
  lset harness $index $line
}
set channel [open $::env(VIEW_HARNESS_PLAIN_SDC) w]
puts $channel "# Generated by flow/handoff/view_timing.tcl from [file tail $::env(VIEW_SDC)] and the reference clock arrivals of its layout, without clock reconvergence credit"
puts $channel [join $harness "\n"]
close $channel
puts "wrote $::env(VIEW_HARNESS_PLAIN_SDC)"
