# Clock trunk and branches

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set trunk_cell $::env(CLOCK_TRUNK_CELL)

# Find the branch point at the spine middle, in the channel between the
# north and south partitions
set north_box [[$block findInst u_engine_nw] getBBox]
set south_box [[$block findInst u_engine_sw] getBBox]
set branch_x [expr { ($spine_west + $spine_east) / 2 }]
set branch_y [expr { ([$south_box yMax] + [$north_box yMin]) / 2 }]

# Find the partition clock pins, which set the height of each branch end
set engine_pins [dict create north {} south {}]
foreach name {u_engine_nw u_engine_ne u_engine_sw u_engine_se} {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  dict lappend engine_pins [expr { $pin_y > $branch_y ? "north" : "south" }] [list $iterm $pin_y]
}
dict for {side pins} $engine_pins {
  if { [llength $pins] != 2 } {
    utl::error FLW 950 "the $side branch has [llength $pins] partition clock pins, not 2"
  }
  set pin_y [lindex $pins 0 1]
  if { [lindex $pins 1 1] != $pin_y } {
    utl::error FLW 951 "the $side partition clock pins are at different heights"
  }
  set branch_end($side) $pin_y
}
set north_length [expr { $branch_end(north) - $branch_y }]
set south_length [expr { $branch_y - $branch_end(south) }]
if { abs($north_length - $south_length) > $row_height } {
  utl::error FLW 952 "branches of [microns $north_length] and [microns $south_length] um differ by more than a row"
}

# Run the trunk from the clock port down the spine line to the branch point.
# Each buffer takes every load of the net before it, so the last one drives
# the whole clock.
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set trunk_top [expr { $port_y - round(4.0 * $dbu) }]
set segments $::env(CLOCK_TRUNK_SEGMENTS)
set net [$port getNet]
set trunk {}
for {set i 0} {$i <= $segments} {incr i} {
  set y [expr { $trunk_top - ($trunk_top - $branch_y) * $i / $segments }]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_cell \
    -location [list [microns $branch_x] [microns $y]] \
    -buffer_name clock_trunk -net_name clock_trunk]
  lappend trunk $buffer
  set net [[$block findITerm "[get_full_name $buffer]/Y"] getNet]
}

# Split the loads at the branch point: each branch buffer stands at the
# height of its partition pins and drives them and the registers of its half
set loads [dict create north {} south {}]
foreach iterm [$net getITerms] {
  if { ![$iterm isInputSignal] } continue
  lassign [$iterm getAvgXY] found x y
  dict lappend loads [expr { $y > $branch_y ? "north" : "south" }] [sta::find_pin [$iterm getName]]
}
foreach side {north south} {
  set buffer [insert_buffer -load_pins [dict get $loads $side] -buffer_cell $trunk_cell \
    -location [list [microns $branch_x] [microns $branch_end($side)]] \
    -buffer_name clock_$side -net_name clock_$side]
  lappend trunk $buffer
  set branch_net [[$block findITerm "[get_full_name $buffer]/Y"] getNet]
  utl::info FLW 953 "clock branch $side: [llength [dict get $loads $side]] loads on [$branch_net getName],\
    [microns [expr { abs($branch_end($side) - $branch_y) }]] um from the branch point"
}

# Keep the trunk through the tree builder, which builds below the branches
foreach buffer $trunk {
  set_dont_touch $buffer
}
set ::clock_trunk [lmap buffer $trunk { get_full_name $buffer }]
utl::info FLW 954 "clock trunk of [expr { $segments + 1 }] buffers from ([microns $port_x], [microns $port_y])\
  to the branch point ([microns $branch_x], [microns $branch_y])"
