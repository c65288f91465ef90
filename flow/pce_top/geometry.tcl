# Top floorplan geometry

# Read the partition outline
set engine_master [[ord::get_db] findMaster pce_engine]
if { $engine_master == "NULL" } {
  error "pce_engine is not in the libraries: check ADDITIONAL_LEFS"
}
set engine_width [$engine_master getWidth]
set engine_height [$engine_master getHeight]

# Read a size in um from the environment, or take the released one
proc size_setting { name default } {
  set value $default
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    set value $::env($name)
  }
  if { ![string is double -strict $value] || $value < 0 } {
    error "$name is '$value', not a size in um"
  }
  return $value
}

# Grid and targets in database units
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr { round(0.054 * $dbu) }]
set row_height [expr { round(0.270 * $dbu) }]
set margin [expr { 4 * $row_height }]
set spine_target [expr { round([size_setting TOP_SPINE_WIDTH 36.0] * $dbu) }]
set band_target [expr { round([size_setting TOP_SOUTH_BAND 36.0] * $dbu) }]
set north_band_target [expr { round([size_setting TOP_NORTH_BAND 36.0] * $dbu) }]
set channel_target [expr { round(10.8 * $dbu) }]
set channel_limit [expr { round(12.0 * $dbu) }]
set engine_halo [expr { round(2.0 * $dbu) }]

proc round_up { value step } {
  return [expr { (($value + $step - 1) / $step) * $step }]
}

proc gcd { a b } {
  while { $b } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# Size the columns and the spine
set core_width [round_up [expr { 2 * $engine_width + $spine_target }] [expr { 2 * $site_width }]]
set die_width [expr { $core_width + 2 * $margin }]
set west_x $margin
set east_x [expr { $die_width - $margin - $engine_width }]
set spine_west [expr { $west_x + $engine_width }]
set spine_east $east_x

# Place the sensor keep-out from the die's south edge
set keepout_x2 [expr { $spine_west - round(35.0 * $dbu) }]
set keepout_x1 [expr { $keepout_x2 - round(20.0 * $dbu) }]
set keepout_y1 0
set keepout_y2 [expr { round(20.0 * $dbu) }]

# Stack the south band, the two rows of partitions and the north band. A
# partition's M4 pins lie on its own M4 tracks, so each partition stands on
# a whole number of rows and of M4 pitches from the die origin, or the
# router finds no access to its pins. The south partitions also stand clear
# of the keep-out by the halo of their own grid, which a short band sets.
set pin_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set partition_step [expr { $row_height * $pin_pitch / [gcd $row_height $pin_pitch] }]
set south_y [round_up [expr { max($margin + $band_target, $keepout_y2 + $engine_halo) }] $partition_step]
set north_y [expr { $south_y + (($engine_height + $channel_limit) / $partition_step) * $partition_step }]
set channel [expr { $north_y - $south_y - $engine_height }]
set core_height [round_up [expr { $north_y - $margin + $engine_height + $north_band_target }] $row_height]
set die_height [expr { $core_height + 2 * $margin }]

# Grow the north band while the die is not 2% taller than wide. Wider
# partitions would otherwise give a square die, which the outline forbids.
while { 100 * $die_height < 102 * $die_width } {
  incr core_height $row_height
  incr die_height $row_height
}
if { $channel > $channel_limit || $channel < $channel_target / 2 } {
  error "channel between north and south partitions is [expr { double($channel) / $dbu }] um"
}

# Stop on a die over the area target, where the configuration sets one
set die_area [expr { double($die_width) * $die_height / ($dbu * $dbu) }]
set die_area_limit [size_setting TOP_MAX_DIE_AREA 0]
if { $die_area_limit > 0 && $die_area > $die_area_limit } {
  error "die of [expr { double($die_width) / $dbu }] x [expr { double($die_height) / $dbu }] um\
    is [format %.0f $die_area] um2, over the [format %.0f $die_area_limit] um2 target"
}

# Name the partitions by position
set engine_places [list \
  u_engine_nw [list $west_x $north_y R0] \
  u_engine_ne [list $east_x $north_y MY] \
  u_engine_sw [list $west_x $south_y R0] \
  u_engine_se [list $east_x $south_y MY]]

proc microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]]
}
