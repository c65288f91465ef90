# Spare cell groups

# One group, west to east in one row. The tie cell comes first, so that its
# net stays short.
set ::spare_group_cells {
  tie TIELO
  inv0 INV inv1 INV buf BUF
  nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2
  nand3 NAND3 nor3 NOR3 aoi22 AOI22 oai22 OAI22 ao22 AO22
  flop DFFHQN
}

# Pick the smallest master of each type that the dont-use list allows
proc spare_masters {} {
  set db [ord::get_db]
  set dont_use [split $::env(DONT_USE_CELLS)]
  set masters {}
  foreach {role type} $::spare_group_cells {
    if {[dict exists $masters $type]} continue
    set best ""
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp "^${type}x\[0-9\]+\[a-z0-9\]*_ASAP7_75t_$::env(SPARE_VT)\$" $name]} continue
        set excluded 0
        foreach pattern $dont_use {
          if {[string match $pattern $name]} {
            set excluded 1
          }
        }
        if {$excluded} continue
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {$best eq "" || $area < $best_area || ($area == $best_area && $name < [$best getName])} {
          set best $master
          set best_area $area
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 951 "no spare master of type $type is allowed"
    }
    dict set masters $type $best
  }
  return $masters
}

# Box of a rectangle in microns, as text
proc spare_box_text {box} {
  spare_rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_rect_text {x0 y0 x1 y1} {
  format "%.4f %.4f %.4f %.4f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]
}

# Add the groups. dense_boxes are covered at the dense reach, held_boxes get
# no group, and near_insts must have near_count groups within reach.
proc insert_spare_groups {dense_boxes held_boxes near_insts near_count} {
  set block [ord::get_db_block]
  set masters [spare_masters]
  set width 0
  foreach {role type} $::spare_group_cells {
    set width [expr {$width + [[dict get $masters $type] getWidth]}]
  }
  set work $::env(RESULTS_DIR)/spare_cells
  file mkdir $work

  # Write the rows, obstacles and cells for the site search
  set out [open $work/layout.txt w]
  puts $out "group_width [ord::dbu_to_microns $width]"
  puts $out "reach $::env(SPARE_REACH)"
  puts $out "dense_reach [expr {$::env(SPARE_REACH) / sqrt(2.0)}]"
  puts $out "near_count $near_count"
  foreach row [$block getRows] {
    set site [$row getSite]
    puts $out "row [spare_box_text [$row getBBox]] [ord::dbu_to_microns [$site getWidth]] [$row getOrient]"
  }
  foreach blockage [$block getBlockages] {
    puts $out "obstacle [spare_box_text [$blockage getBBox]]"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      puts $out "obstacle [spare_box_text $box]"
      continue
    }
    if {[$inst isFixed]} {
      puts $out "obstacle [spare_box_text $box]"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out [format "cell %.4f %.4f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach box $dense_boxes {
    puts $out "dense $box"
  }
  foreach box $held_boxes {
    puts $out "held $box"
  }
  foreach inst $near_insts {
    set box [$inst getBBox]
    puts $out [format "near %.4f %.4f" \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $out

  # Choose the group places
  exec python3 $::env(PROJECT_DIR)/flow/common/spare_sites.py $work/layout.txt $work/groups.txt >@ stdout 2>@ stderr

  # Build each group in its row, fixed, every input on the group's tie
  set input_terms {}
  set groups 0
  set in [open $work/groups.txt]
  while {[gets $in line] >= 0} {
    lassign $line index x y orient
    set name [format "spare_%03d" $index]
    set tie_net [odb::dbNet_create $block ${name}_low]
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    foreach {role type} $::spare_group_cells {
      set master [dict get $masters $type]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $x_dbu $y_dbu
      $inst setPlacementStatus FIRM
      set x_dbu [expr {$x_dbu + [$master getWidth]}]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$role eq "tie"} {
            $term connect $tie_net
          }
        } else {
          $term connect $tie_net
        }
      }
      if {$role ne "flop"} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    incr groups
  }
  close $in
  global_connect
  utl::info FLW 952 "added $groups spare groups of [expr {[llength $::spare_group_cells] / 2}] cells"
}
