# Port slack under one constraint file

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

# Check every input
foreach name {REFERENCE_LIBS REFERENCE_DB REFERENCE_SPEF REFERENCE_SDC REFERENCE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(REFERENCE_LIBS) $::env(REFERENCE_DB) $::env(REFERENCE_SPEF) $::env(REFERENCE_SDC)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
set table $::env(REFERENCE_TABLE)
file delete $table

# Load one corner, then the sign-off's layout and its extraction. The timer
# drops a clock gate's CLK to GCLK arc, whose condition names the enables,
# where scan_en is held at 1, and the registers behind the gate lose their
# clock. The sign-off's shift reports time through the gates, so the views
# are read from copies without that condition.
set views [file rootname $table].views
file mkdir $views
foreach file $::env(REFERENCE_LIBS) {
  set channel [open $file]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
    set file $views/[string map {.gz ""} [file tail $file]]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $file
}
read_db $::env(REFERENCE_DB)
if {[catch {read_spef $::env(REFERENCE_SPEF)} message]} {
  stop "cannot read $::env(REFERENCE_SPEF): $message"
}
puts "read $::env(REFERENCE_SPEF)"

# Read the constraints on the built tree
set ::clock_tree_built 1
puts "reading $::env(REFERENCE_SDC)"
if {[catch {read_sdc $::env(REFERENCE_SDC)} message]} {
  stop "cannot read $::env(REFERENCE_SDC): $message"
}
set_propagated_clock [all_clocks]
puts "read $::env(REFERENCE_SDC)"

# Write the constraints as read, and take the reference pins from them
set effective [file rootname $table].sdc
write_sdc -no_timestamp $effective
set channel [open $effective]
set text [read $channel]
close $channel
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
if {[dict size $references] == 0} {
  stop "no port delay in $::env(REFERENCE_SDC) names a reference pin"
}

# Convert slack to ps from the timer's own units
set ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc slack_ps {object property} {
  set value [get_property $object $property]
  if {$value eq "" || abs($value) > 1e20} {
    return "none"
  }
  return [format %.3f [expr {$value * $::ps}]]
}

# Take the worst setup and hold slack of every port but the clocks
set lines {}
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  set direction [get_property $port direction]
  lappend lines [format "port\t%s\t%s\t%s\t%s" [get_full_name $port] $direction [slack_ps $port slack_max] [slack_ps $port slack_min]]
}

# Take the clock arrival at each reference pin, which needs the timed graph
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $object] != 1} {
      stop "reference pin $pin of $clock is not in the layout"
    }
    set late [expr {[get_property $object arrival_max_rise] * $ps}]
    set early [expr {[get_property $object arrival_min_rise] * $ps}]
    lappend lines [format "reference\t%s\t%s\t%.3f\t%.3f" $clock $pin $late $early]
  }
}
lappend lines "end\t[llength $ports]"

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts "wrote [llength $ports] ports to $table"
