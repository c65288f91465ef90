# Sign-off parasitics of a hand-off session

# Read a SPEF and stop on any warning, on a partly annotated net, or on a
# driver without parasitics whose net has a load. Unloaded drivers (unread
# full-adder carries, unused address ports) have no wires and no SPEF net.
#
# Note that the output capture runs its command in the global scope and
# returns an error as its result, so the command is passed as a list and the
# result checked.
proc read_signoff_spef {file} {
  set result [with_output_to_variable messages [list read_spef $file]]
  if {$result ne "1"} {
    puts "FAIL reading $file: $result"
    exit 1
  }
  set warnings [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
  if {[llength $warnings] > 0} {
    puts "FAIL [llength $warnings] warnings reading $file:"
    puts [join [lrange $warnings 0 4] \n]
    exit 1
  }

  with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    puts "FAIL no annotation report after reading $file"
    exit 1
  }
  set section ""
  set unannotated 0
  set loaded {}
  set partial {}
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      set unannotated $count
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial $name
      } elseif {[driver_loads $name] > 0} {
        lappend loaded $name
      }
    }
  }
  if {[llength $partial] > 0 || [llength $loaded] > 0} {
    puts "FAIL $file leaves [llength $loaded] loaded drivers without parasitics ([join [lrange $loaded 0 4]]) and [llength $partial] partly annotated ([join [lrange $partial 0 4]])"
    exit 1
  }
  puts "read $file: $unannotated unloaded drivers without parasitics"
}

# Number of loads of a driving port or pin
proc driver_loads {name} {
  if {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      return 0
    }
    return [llength [get_pins -quiet -of_objects $net]]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}
