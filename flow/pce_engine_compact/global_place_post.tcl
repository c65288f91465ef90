# After global placement of the compact partition

source $::env(PROJECT_DIR)/flow/common/spare_cells.tcl
set block [ord::get_db_block]

# Move the reset register beside the rst_n pin. Its input wire then stays
# short, where the hold repair's estimate of a long port wire was up to 19 ps
# slower than the routed extraction and needed a 30 ps margin everywhere.
set reset_port [$block findBTerm rst_n]
set reset_pin [lindex [[lindex [$reset_port getBPins] 0] getBoxes] 0]
set reset_y [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2}]
set reset_x [$reset_pin xMin]
set moved 0
set net [$reset_port getNet]
while {$net ne "NULL"} {
  set next "NULL"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]

    # Follow the port's input buffer
    if {[string match BUF* [$master getName]]} {
      set next [[$inst findITerm Y] getNet]
      continue
    }
    if {[$master findMTerm CLK] eq "NULL"} continue
    set row_height [$master getHeight]
    $inst setLocation [expr {$reset_x - 4 * [$master getWidth]}] [expr {$reset_y - $reset_y % $row_height}]
    utl::info FLW 953 "reset register [$inst getName] moved beside rst_n"
    incr moved
  }
  set net $next
}
if {$moved != 1} {
  utl::error FLW 954 "rst_n drives $moved registers, where one was expected"
}

# Add the spare groups over the whole standard-cell area
insert_spare_groups {} {} {} 0
