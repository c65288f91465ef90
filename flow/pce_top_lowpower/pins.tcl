# Top pins of the low-power revision

# Take every signal pin's layer, shape and place from the compact top's
# routed layout, so that the revision drops in for it. The shapes are made
# directly, since place_pin moves a pin to the next free track, and fixed,
# since the stock flow places the pins again after global placement.
set source [open $::env(TOP_PIN_SOURCE_DEF)]
set text [read $source]
close $source
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text found pins]} {
  utl::error FLW 993 "no PINS section in $::env(TOP_PIN_SOURCE_DEF)"
}
set block [ord::get_db_block]
set placed 0
foreach statement [split [string map {";" "\x01"} $pins] "\x01"] {
  if {![regexp {^\s*- (\S+) \+ NET \S+.*\+ DIRECTION (INPUT|OUTPUT).*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (-?\d+) (-?\d+) \)} \
        $statement found name direction layer x0 y0 x1 y1 x y]} continue
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 994 "pin $name of the compact top is not a port of this top"
  }
  set term [$block findBTerm $name]
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] \
    [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $pin setPlacementStatus FIRM
  incr placed
}
set ports 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ne "POWER" && [[$term getNet] getSigType] ne "GROUND"} {
    incr ports
  }
}
if {$placed != $ports} {
  utl::error FLW 995 "placed $placed of the $ports signal ports from the compact top"
}
utl::info FLW 996 "placed $placed pins as in $::env(TOP_PIN_SOURCE_DEF)"
