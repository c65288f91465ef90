# Top geometry on partition outlines

set project [file normalize [file join [file dirname [info script]] .. ..]]
set geometry $project/flow/pce_top/geometry.tcl
set config $project/flow/pce_top_compact/config.mk
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Write an outline of the partition, a block with nothing inside
set work [file normalize $::env(WORK_DIR)]
file mkdir $work
set outline $work/pce_engine_outline.lef
set file [open $outline w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $file "MACRO pce_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 213.03 BY 213.03 ;\nEND pce_engine\nEND LIBRARY"
close $file
read_lef $outline
set master [[ord::get_db] findMaster pce_engine]

# Read the derivative's floorplan sizes from its flow settings
set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*export\s+(TOP_\w+)\s*=\s*(\S+)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file
foreach name {TOP_SPINE_WIDTH TOP_NORTH_BAND TOP_SOUTH_BAND TOP_MAX_DIE_AREA} {
  if { ![dict exists $settings $name] } {
    error "$config sets no $name"
  }
}

# Run the geometry on one outline and set of sizes, and return its error or
# the figures that the checks below read
proc run_geometry { width height sizes } {
  global geometry master
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $master setWidth [expr { round($width * $dbu) }]
  $master setHeight [expr { round($height * $dbu) }]
  foreach name {TOP_SPINE_WIDTH TOP_NORTH_BAND TOP_SOUTH_BAND TOP_MAX_DIE_AREA} {
    unset -nocomplain ::env($name)
  }
  dict for {name value} $sizes {
    set ::env($name) $value
  }
  if { [catch { source $geometry } message] } {
    return [list error $message]
  }
  set figures [dict create \
    die_width [expr { double($die_width) / $dbu }] \
    die_height [expr { double($die_height) / $dbu }] \
    spine [expr { double($spine_east - $spine_west) / $dbu }] \
    south_y [expr { double($south_y) / $dbu }] \
    channel [expr { double($channel) / $dbu }] \
    north_band [expr { double($die_height - $margin - $north_y - $engine_height) / $dbu }] \
    keepout_top [expr { double($keepout_y2) / $dbu }]]
  return [list ok $figures]
}

set failures 0
proc judge { case passed detail } {
  global failures
  puts "[expr { $passed ? "PASS" : "FAIL" }] $case: $detail"
  if { !$passed } {
    incr failures
  }
}

# Describe a floorplan that the geometry gave
proc describe { figures } {
  dict with figures {
    return [format "die %.3f x %.3f um (%.0f um2, height / width %.3f), spine %.3f um,\
      south partitions at %.3f um, channel %.3f um, north band %.3f um" \
      $die_width $die_height [expr { $die_width * $die_height }] [expr { $die_height / $die_width }] \
      $spine $south_y $channel $north_band]
  }
}

# Keep the released die from the released partition and sizes
puts "case released: 220.86 x 201.42 um partition, released sizes"
lassign [run_geometry 220.86 201.42 {}] status figures
judge released [expr { $status eq "ok" && abs([dict get $figures die_width] - 479.952) < 0.0005
  && abs([dict get $figures die_height] - 489.780) < 0.0005 }] \
  [expr { $status eq "ok" ? [describe $figures] : $figures }]

# Meet the derivative's targets on a square and a portrait partition
foreach {case width height} {square 213.03 213.03 portrait 202.14 224.64} {
  puts "case $case: $width x $height um partition, the derivative's sizes"
  lassign [run_geometry $width $height $settings] status figures
  if { $status ne "ok" } {
    judge $case 0 $figures
    continue
  }
  set die_width [dict get $figures die_width]
  set die_height [dict get $figures die_height]
  set met [expr { $die_width * $die_height <= [dict get $settings TOP_MAX_DIE_AREA]
    && $die_height >= 1.01 * $die_width && [dict get $figures channel] <= 12.0
    && [dict get $figures south_y] >= [dict get $figures keepout_top] + 2.0 }]
  judge $case $met [describe $figures]
}

# Stop on a die over the area target and on a size that is not a number
puts "case wide spine: 60 um spine on the square partition"
lassign [run_geometry 213.03 213.03 [dict replace $settings TOP_SPINE_WIDTH 60]] status figures
judge "wide spine" [expr { $status eq "error" && [string match "*over the 221000 um2 target*" $figures] }] \
  [expr { $status eq "error" ? "stopped: $figures" : "went on: [describe $figures]" }]

puts "case unparsed size: north band 'seven'"
lassign [run_geometry 213.03 213.03 [dict replace $settings TOP_NORTH_BAND seven]] status figures
judge "unparsed size" [expr { $status eq "error" && [string match "*not a size*" $figures] }] \
  [expr { $status eq "error" ? "stopped: $figures" : "went on: [describe $figures]" }]

puts "top geometry cases: $failures failed"
if { $failures } {
  exit 1
}
