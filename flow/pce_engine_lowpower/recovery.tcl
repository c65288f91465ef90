# Sizing recovery

# Give setup slack above the recovery margin back as power, by smaller cells
# and slower threshold voltages. Clock cells, hold buffers, spares and port
# buffers keep their size.
proc recover_sizing {} {
  set kept {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[regexp {^(spare_|hold[0-9])} $name] || [regexp {^(input|output)[0-9]+$} $name]
        || [string match ICG* $cell] || [string match TIE* $cell]} {
      lappend kept $inst
    }
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend kept [get_cells -of_objects $driver]
    }
  }
  set_dont_touch $kept
  repair_timing -recover_power 100 -setup_margin $::env(RECOVERY_SETUP_MARGIN) -verbose
  unset_dont_touch $kept
}
