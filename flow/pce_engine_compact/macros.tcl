# SRAM placement of the compact partition

set block [ord::get_db_block]
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs by master and by their place in the hierarchy
set banks {}
set levels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  switch [$master getName] {
    fakeram_256x128 {
      if {![regexp {bank\\?\[(\d+)\\?\].*sram_(low|high)} $name -> bank half]} {
        utl::error FLW 931 "rule SRAM $name names no bank and half"
      }
      dict set banks $bank $half $inst
    }
    fakeram7_64x256 {
      if {![regexp {^u_level([12])\.} $name -> level]} {
        utl::error FLW 932 "node SRAM $name names no level"
      }
      dict set levels $level $inst
    }
    default {
      utl::error FLW 933 "no place is planned for macro $name"
    }
  }
}

# Snap a coordinate onto the rows and sites, down or up
set site_width 0.054
set row_height 0.27
proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# Let place_macro nudge each SRAM onto the M4 tracks: its pins have no
# access point off them.
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Rule banks fill the west, half of them in the north and half in the south.
# Each bank's lo SRAM is mirrored so that both pin edges face the channel
# between them, which holds the bank's read register and match. The north
# row is also flipped top to bottom, so that the address and clock pins of
# every rule SRAM (at the top of the view) face the channel between the rows
# that carries the bucket address, and the read data leave at the die edges.
# Neighbouring columns stand a little apart, since the obstructions of two
# abutting SRAMs break the M4 spacing rule.
set channel $::env(BANK_CHANNEL)
set column_gap 1.08
set bank_list [lsort -integer [dict keys $banks]]
set columns [expr {([llength $bank_list] + 1) / 2}]
set edges {}
set channels {}
foreach bank $bank_list {
  set lo [dict get $banks $bank low]
  set hi [dict get $banks $bank high]
  set width [ord::dbu_to_microns [[$lo getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$lo getMaster] getHeight]]
  set column [expr {$bank % $columns}]
  set x [expr {$column == 0 ? $west : [lindex $edges [expr {$column - 1}]] + $column_gap}]
  set x [snap_up $x $west $site_width]
  if {$bank < $columns} {
    set y [snap [expr {$north - $height}] $south $row_height]
    set lo_orientation R180
    set hi_orientation MX
  } else {
    set y $south
    set lo_orientation MY
    set hi_orientation R0
  }
  place $lo $x $y $lo_orientation
  set x [snap_up [expr {$x + $width + $channel}] $west $site_width]
  place $hi $x $y $hi_orientation
  lset edges $column [expr {$x + $width}]
  dict set channels $bank [list [expr {$x - $channel}] $y $x [expr {$y + $height}]]
}
set banks_east [tcl::mathfunc::max {*}$edges]

# The node SRAMs stand one node-logic column east of the banks, with their
# pins facing west towards their compare logic; level 1 in the north half,
# level 2 in the south. What is left to the spine edge holds the port
# registers.
set node_column $::env(NODE_COLUMN)
foreach level {1 2} {
  set inst [dict get $levels $level]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set node_x [snap_up [expr {$banks_east + $node_column}] $west $site_width]
  set spine_gap [expr {$east - $node_x - $width}]
  if {$spine_gap < 0} {
    utl::error FLW 936 "node SRAMs end [format %.2f [expr {-$spine_gap}]] um beyond the core's east edge"
  }
  set middle [expr {$level == 1 ? $south + 0.72 * ($north - $south) : $south + 0.28 * ($north - $south)}]
  set y [snap [expr {$middle - $height / 2}] $south $row_height]
  place $inst $node_x $y R0
}

# Keep each bank's registers and the gates that only they read in its channel;
# the match logic would otherwise gather round the key it shares with the
# other banks, far from the SRAM pins.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc only_feeds {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

foreach bank $bank_list {
  set prefix "g_bank\\\[$bank\\\].u_bank."
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      dict set members $inst 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set candidate [$driver getInst]
          if {[dict exists $members $candidate] || [sequential $candidate]} continue
          if {[only_feeds $candidate $members]} {
            dict set members $candidate 1
            set grown 1
          }
        }
      }
    }
  }

  lassign [dict get $channels $bank] x0 y0 x1 y1
  set region [odb::dbRegion_create $block "bank_$bank"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region "bank_$bank"]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  utl::info FLW 935 "bank $bank: [dict size $members] cells kept in its channel"
}

utl::info FLW 934 [format "placed %d rule banks with %.2f um channels west of x = %.2f, node SRAMs at x = %.2f, %.2f um from the spine edge" \
  [llength $bank_list] $channel $banks_east $node_x $spine_gap]
