# Pins on one edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set side $::env(PIN_SIDE)
set layer [$tech findLayer $::env(PIN_LAYER)]
set middle $::env(PIN_MIDDLE)
set margin [ord::microns_to_dbu 2.0]
set die [$block getDieArea]

# Expand the order into terminals: a bus from its top bit down, or a range of it
set ordered {}
foreach entry $::env(PIN_ORDER) {
  set top ""
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> name top bottom]} {
    set name $entry
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      if {$top eq "" || ($index <= $top && $index >= $bottom)} {
        lappend bits [list $index $bterm]
      }
    }
  }
  if {[llength $bits]} {
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
    lappend ordered $bterm
  } else {
    utl::error FLW 901 "pin order names $entry, which is no port"
  }
}

# Check that every port is placed exactly once
set placed [lmap bterm $ordered { $bterm getName }]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 902 "port [$bterm getName] is missing from the pin order"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 903 "the pin order names a port twice"
}

# Split at the middle pin
set center [lsearch -exact $placed $middle]
if {$center < 0} {
  utl::error FLW 904 "the middle pin $middle is not in the pin order"
}
set before [lrange $ordered 0 [expr {$center - 1}]]
set after [lrange $ordered [expr {$center + 1}] end]

# Tracks along the edge; the order runs north to south or west to east
if {$side in {east west}} {
  set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridY]]
  set first [expr {[$die yMax] - $margin}]
  set last [expr {[$die yMin] + $margin}]
} else {
  set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]
  set first [expr {[$die xMin] + $margin}]
  set last [expr {[$die xMax] - $margin}]
}
set half [expr {($first + $last) / 2}]
set direction [expr {$last > $first ? 1 : -1}]

# Snap a coordinate to the nearest free track
proc nearest_track {tracks wanted taken} {
  set index [lsearch -bisect -integer $tracks $wanted]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $tracks]} continue
      set track [lindex $tracks $candidate]
      if {![dict exists $taken $track]} {
        return $track
      }
    }
  }
  error "no free track near $wanted"
}

# Spread a group evenly between two coordinates
proc spread {count from to} {
  set step [expr {double($to - $from) / $count}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {round($from + ($i + 0.5) * $step)}]
  }
  return $places
}

set gap [ord::microns_to_dbu 1.0]
set wanted [concat \
  [spread [llength $before] $first [expr {$half - $direction * $gap}]] \
  [list $half] \
  [spread [llength $after] [expr {$half + $direction * $gap}] $last]]

# Place each pin on its track at the die edge
set width [$layer getWidth]
set length [expr {4 * $width}]
set taken {}
foreach bterm $ordered place $wanted {
  set track [nearest_track $tracks $place $taken]
  dict set taken $track 1
  switch $side {
    east  { set x [$die xMax]; set y $track }
    west  { set x [$die xMin]; set y $track }
    north { set x $track; set y [$die yMax] }
    south { set x $track; set y [$die yMin] }
  }
  if {$side in {east west}} {
    set size [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $width]]
  } else {
    set size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $length]]
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -pin_size $size -force_to_die_boundary
}
utl::info FLW 905 "placed [llength $ordered] pins on the $side edge"
