# Top scan chains

# Stitch the spine flops by location, scan_in[k] to scan_out[k]
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Lead each spine segment into the partitions. The source chains run
# nw, ne, sw, se already, so the segment's end moves from scan_out[k] to
# u_engine_nw/scan_in[k], and u_engine_se/scan_out[k] drives scan_out[k].
set block [ord::get_db_block]
set first [$block findInst u_engine_nw]
set last [$block findInst u_engine_se]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set output [$block findBTerm "$::env(SCAN_OUT)\[$k\]"]
  set segment_end [$output getNet]
  $output disconnect

  set engine_input [$first findITerm "$::env(SCAN_IN)\[$k\]"]
  if {[$engine_input getNet] ne "NULL"} {
    $engine_input disconnect
  }
  $engine_input connect $segment_end

  set engine_output [$last findITerm "$::env(SCAN_OUT)\[$k\]"]
  set net [$engine_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "se_scan_out_$k"]
    $engine_output connect $net
  }
  $output connect $net
  utl::info FLW 931 "top scan chain $k: spine segment, then u_engine_nw to u_engine_se"
}
