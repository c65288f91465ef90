# Flat timing across both levels

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

# A step that cannot run ends the session as failed
proc stop {text} {
  fail $text
  puts "flat timing not run to the end"
  exit 1
}

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set design [setting FLAT_DESIGN]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set reports [setting FLAT_REPORT_DIR]
set run "$design $mode $corner"
puts "flat timing of $run"
if {$design eq "" || $mode eq "" || $corner eq "" || $reports eq ""} {
  stop "FLAT_DESIGN, FLAT_MODE, FLAT_CORNER and FLAT_REPORT_DIR must be set"
}
file mkdir $reports

# Check that every input exists
set top_spef [setting FLAT_SPEF]
set block_spefs [setting FLAT_BLOCK_SPEFS]
if {$top_spef eq ""} {
  fail "no SPEF given for $design"
}
if {[llength $block_spefs] % 2} {
  fail "FLAT_BLOCK_SPEFS must hold instance and file pairs"
}
set inputs [concat [setting FLAT_LIBS] [setting FLAT_NETLISTS] $top_spef [setting FLAT_SDC]]
foreach {instance file} $block_spefs {
  lappend inputs $file
}
foreach kind {FLAT_LIBS FLAT_NETLISTS FLAT_SDC} {
  if {[setting $kind] eq ""} {
    fail "$kind is empty"
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {$failures} {
  stop "inputs of $run incomplete"
}

# Read the cell views. A clock gate's CLK to GCLK arc carries the condition
# that its enable or test enable is high, and the timer drops that arc where
# one of them is held at 1 (scan_en in shift), which leaves every register
# behind the gate untimed. Such views are read from a copy without the
# condition, written to the report folder.
set views $reports/views
file mkdir $views
foreach file [setting FLAT_LIBS] {
  set channel [open $file]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$dropped} {
    set file $views/[file tail [string map {.gz ""} $file]]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "read [file tail $file] with the clock gate condition taken out ($dropped places)"
  }
  read_liberty $file
}

# Link the top with every level's netlist
foreach file [setting FLAT_NETLISTS] {
  read_verilog $file
}
link_design -no_black_boxes $design
if {[catch {llength [get_cells -hierarchical *]} cells] || $cells == 0} {
  stop "$design does not link: a module or cell has no view"
}
puts "linked $design, $cells instances"

# Read the parasitics, the top's own and each partition copy's at its instance
if {[catch {read_spef $top_spef} message]} {
  stop "cannot read $top_spef: $message"
}
foreach {instance file} $block_spefs {
  if {[get_cells -quiet $instance] eq ""} {
    stop "no instance $instance in $design"
  }
  if {[catch {read_spef -path $instance $file} message]} {
    stop "cannot read $file at $instance: $message"
  }
  puts "read [file tail $file] at $instance"
}

# Every driver with loads must have its wire annotated. A driver without
# loads has no wire and starts no path, so it is only listed.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set channel [open $reports/annotation.txt w]
puts -nonewline $channel $text
close $channel
set annotation [split $text \n]
set section ""
set unannotated {}
set partial {}
set unloaded {}
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    set found($section) $count
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$net eq "" || $loads} {
      lappend unannotated $name
    } else {
      lappend unloaded $name
    }
  }
}
if {![info exists found(unannotated)] || ![info exists found(partial)]} {
  stop "annotation report not understood (see $reports/annotation.txt)"
}
if {[llength $unloaded]} {
  puts "note: [llength $unloaded] drivers without loads carry no wire: [join [lrange $unloaded 0 7] {, }]"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets without parasitics: [join [lrange $unannotated 0 7] {, }]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets partly without parasitics: [join [lrange $partial 0 7] {, }]"
}

# Constraints of the mode, with the clocks through their trees. The port
# budgets count from the mean clock arrival only once the trees are built.
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints derate no SRAM, since the top has none of its own.
# The partitions' SRAM views are typical only, so their delays and checks
# get the partition's 10% each way here too.
set sram_cells [get_lib_cells -quiet {*/fakeram*}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Unconstrained endpoints and other gaps in the constraints
check_setup -verbose > $reports/check_setup.txt
set channel [open $reports/check_setup.txt]
set gaps [string trim [read $channel]]
close $channel

# Leave out the spare flops, whose clock pins are tied low by design
source [file join [file dirname [info script]] constraint_gaps.tcl]
set gaps [constraint_gaps $gaps spares]
if {$spares > 0} {
  puts "note: $spares spare flops with tied clocks are not counted as unclocked"
}
if {$gaps ne ""} {
  puts [join [lrange [split $gaps \n] 0 20] \n]
  set count ""
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $gaps -> count
  fail "gaps in the constraints[expr {$count ne "" ? ", $count unconstrained endpoints" : ""}] (see $reports/check_setup.txt)"
}

# Setup and hold, worst paths and endpoints
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_endpoints.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/hold_paths.txt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/hold_endpoints.txt

# Slack in ps from the timer's own units, against the least slack that the
# level asks for (0 unless set)
set ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
foreach {check name} {setup FLAT_SETUP_MIN_PS hold FLAT_HOLD_MIN_PS} {
  set target($check) [setting $name]
  if {$target($check) eq ""} {
    set target($check) 0
  }
  if {![string is double -strict $target($check)]} {
    stop "$name is '$target($check)', not a slack in ps"
  }
}
set summary {}
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack -$side] * $ps}]
  set total [expr {[sta::total_negative_slack -$side] * $ps}]
  if {abs($worst) > 1e9} {
    fail "no $check paths are timed"
    lappend summary "$check none"
    continue
  }
  lappend summary [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
  if {$target($check) == 0 && $worst < 0} {
    fail [format "%s slack %.1f ps, TNS %.1f ps (see %s)" $check $worst $total $reports/${check}_paths.txt]
  } elseif {$worst < $target($check)} {
    fail [format "%s slack %.1f ps, under the %.1f ps target (see %s)" $check $worst $target($check) $reports/${check}_paths.txt]
  }
}

set line "flat $run: [join $summary {, }]"
set channel [open $reports/summary.txt w]
puts $channel $line
close $channel
puts $line
if {$failures} {
  puts "flat timing of $run failed ($failures)"
  exit 1
}
puts "flat timing of $run passed"
