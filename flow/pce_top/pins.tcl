# Top pin placement

source [file join [file dirname [info script]] geometry.tcl]
set spine_middle [expr { ($spine_west + $spine_east) / 2 }]
set gap [expr { round(2.0 * $dbu) }]

# Enter the clock, its phase, the core reset and scan enable at the middle of the north edge
set_io_pin_constraint -pin_names {clk clk_axi_phase rst_n scan_en} \
  -region top:[microns [expr { $spine_middle - 2 * $gap }]]-[microns [expr { $spine_middle + 2 * $gap }]]

# Bring keys in over the spine, AXI4-Lite to the west of it, scan to the east
set_io_pin_constraint -pin_names [get_ports {key_*}] \
  -region top:[microns $spine_west]-[microns $spine_east]
set_io_pin_constraint -pin_names [get_ports {axi_*}] \
  -region top:[microns [expr { $spine_west - round(60.0 * $dbu) }]]-[microns [expr { $spine_west - $gap }]]
set_io_pin_constraint -pin_names [get_ports {scan_in*}] \
  -region top:[microns [expr { $spine_east + $gap }]]-[microns [expr { $spine_east + round(20.0 * $dbu) }]]

# Send results and scan out through the south edge within the spine
set_io_pin_constraint -pin_names [get_ports {result_* scan_out*}] \
  -region bottom:[microns $spine_west]-[microns $spine_east]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
