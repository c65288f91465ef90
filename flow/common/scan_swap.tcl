# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Replace each plain flop by the scan flop of the same drive and flavour
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

# Every flop must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC)} $master]} {
    utl::warn FLW 911 "[$inst getName] is a $master, which has no scan twin"
    incr plain
  }
}
if {$plain} {
  utl::error FLW 912 "$plain flops have no scan twin"
}
utl::info FLW 913 "swapped $swapped flops to scan flops"
