# Top power grid

source [file join [file dirname [info script]] geometry.tcl]

# Connect every supply pin, partitions included
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Pitch M7 so that the straps mirror about the spine middle. A VDD strap
# lies on the middle line, so an MY partition sees the same crossings in its
# own frame as an R0 one, and one partition grid serves all four. Each rail
# has a strap every 5.4 um, because a partition's current runs along its thin
# M6 straps to the nearest crossing.
set m7_pitch [expr { round(5.4 * $dbu) }]
set m7_width [expr { round(0.544 * $dbu) }]
set spine_middle [expr { $die_width / 2 }]
set m7_offset [expr { ($spine_middle - $margin) % $m7_pitch }]
set m7_crossing [expr { ($spine_middle - $west_x) % $m7_pitch }]
puts "M7 straps: pitch [microns $m7_pitch] um a rail, VDD at x = [microns $m7_crossing] +\
  k * [microns $m7_pitch], VSS at [microns [expr { $m7_crossing + $m7_pitch / 2 }]] +\
  k * [microns $m7_pitch] from each partition's own west edge"

# Standard cell rails and straps up to M9
define_pdn_grid -name {top} -voltage_domains {CORE} -starts_with POWER -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width [microns $m7_width] \
  -spacing [microns [expr { $m7_pitch / 2 - $m7_width }]] \
  -pitch [microns $m7_pitch] -offset [microns $m7_offset]

# Make M8 and M9 as wide as the rules allow, 2.0 um with the 1.0 um that
# wide straps need between them, because sign-off reads 0.4 ohm a square
# there.
add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {2.0}

# Connect the layers. The default via arrays from M6 to M7 and from M8 to
# M9 break the cut spacing rules, so those get a wider cut pitch.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name {engines} -voltage_domains {CORE} -macro -cells {pce_engine} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {engines} -layers {M6 M7} -cut_pitch {0.078 0.078}
