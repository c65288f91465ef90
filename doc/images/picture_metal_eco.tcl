# Picture of the metal-only ECO in the compact top's spine

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Find the ECO's nets and the spares, used and free
set used {}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set connected 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set connected [expr {![string match *_tie [$inst getName]]}]
    }
  }
  if {$connected} {
    lappend used [$inst getName]
  } else {
    lappend free [$inst getName]
  }
}
set eco_nets {}
foreach net [$block getNets] {
  if {[string match eco_reserved_* [$net getName]]} {
    lappend eco_nets [$net getName]
  }
}
puts "spares: [llength $used] used, [llength $free] free; ECO nets: [llength $eco_nets]"
if {[llength $used] == 0 || [llength $eco_nets] == 0} {
  utl::error FLW 982 "no used spare or ECO net found in $::env(DEF_FILE)"
}

# Draw the north half of the spine with the held section marked
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
lassign $::env(HELD_Y) held_low held_high
gui::show {
  foreach name $free {
    gui::highlight_inst $name 2
  }
  foreach name $used {
    gui::highlight_inst $name 0
  }
  foreach name $eco_nets {
    gui::highlight_net $name 0
  }
  gui::add_ruler $x0 $held_low $x0 $held_high
  gui::add_label [expr {$x0 + 1}] [expr {($held_low + $held_high) / 2}] "held section" "left center" white 12
  gui::add_label [expr {$x1 - 1}] [expr {$y1 - 3}] "ECO nets and used spares" "right center" yellow 12
  save_image -width $::env(PICTURE_WIDTH) -area [list $x0 $y0 $x1 $y1] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {"Instances/Physical/*" false} \
    $::env(PICTURE_FILE)
} false
