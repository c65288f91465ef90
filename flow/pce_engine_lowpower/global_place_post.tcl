# After global placement of the low-power partition

set block [ord::get_db_block]

# Move each SRAM clock gate beside its macro's clock pin, on the side away
# from the macro, so that the gated net stays a short stub. The RTL's ICGx1
# drove the macro pin's 25 fF with 389 ps of slew at SS, so the gate gets a
# stronger master of the same function.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    set gate ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set gate [$term getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 971 "[$iterm getName] is not driven by a clock gate"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set master [$gate getMaster]
    set row_height [$master getHeight]
    set offset [ord::microns_to_dbu 2.5]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $offset}]
    }
    $gate swapMaster $gate_master
    $gate setLocation $x [expr {$pin_y - $pin_y % $row_height}]
    incr moved
  }
}
utl::info FLW 972 "moved $moved SRAM clock gates beside their macros"

# Move every other clock gate to the middle of the registers that it clocks,
# so that its gated net, which switches in every enabled cycle, stays short
set centred 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
    incr count
  }
  if {$count == 0} continue
  set row_height [[$inst getMaster] getHeight]
  set y [expr {$y / $count}]
  $inst setLocation [expr {$x / $count}] [expr {$y - $y % $row_height}]
  incr centred
}
utl::info FLW 976 "moved $centred clock gates to the middle of their registers"

# Reset register and spare groups as in the compact partition
source $::env(PROJECT_DIR)/flow/pce_engine_compact/global_place_post.tcl
