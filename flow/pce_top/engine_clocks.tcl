# Partition clock arrivals

# Read the partition's mean register latency at two slews of its clock
# pin, for each corner, from the files that its routed database gave
proc read_engine_latencies {folder} {
  set latencies {}
  foreach corner {slow fast} {
    set channel [open $folder/$corner.txt]
    dict set latencies $corner [split [string trim [read $channel]] "\n"]
    close $channel
  }
  return $latencies
}

# Interpolate the latency inside a partition at the slew that its clock pin
# sees, the slowest at the slow corner and the fastest at the fast one
proc internal_latency {pin corner table} {
  set side [expr { $corner eq "slow" ? "max" : "min" }]
  set slew [get_property [get_pins $pin] slew_${side}_rise]
  lassign [lindex $table 0] slew_low latency_low
  lassign [lindex $table end] slew_high latency_high
  expr { $latency_low + ($slew - $slew_low) * ($latency_high - $latency_low) / ($slew_high - $slew_low) }
}

# Take the arrival at a pin, midway between early and late, at one corner
proc pin_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    utl::error FLW 960 "no rising clk arrival at $pin: $report"
  }
  return [expr { ($early + $late) / 2 }]
}

# Report how far the partition registers stand from the spine registers,
# and return the largest distance
proc report_engine_clocks {names latencies} {
  set worst 0.0
  foreach corner {slow fast} {
    set spine [mean_clock_arrival clk $corner]
    foreach name $names {
      set arrival [pin_arrival $name/clk $corner]
      set registers [expr { $arrival + [internal_latency $name/clk $corner [dict get $latencies $corner]] }]
      utl::info FLW 961 [format "%s %s: clock pin %.1f ps, registers %.1f ps, spine registers %.1f ps, gap %+.1f ps" \
        $corner $name $arrival $registers $spine [expr { $registers - $spine }]]
      set worst [expr { max($worst, abs($registers - $spine)) }]
    }
  }
  return $worst
}

# Find how far a branch's partition registers stand from the spine
# registers' mean at the worse of the two corners
proc branch_gap {pin latencies} {
  set worst 0.0
  foreach corner {slow fast} {
    set gap [expr { [pin_arrival $pin $corner] + [internal_latency $pin $corner [dict get $latencies $corner]] - [mean_clock_arrival clk $corner] }]
    if { abs($gap) > abs($worst) } {
      set worst $gap
    }
  }
  return $worst
}
