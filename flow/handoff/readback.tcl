# Read a written SDC back onto the netlist

foreach file $::env(READBACK_LIBS) {
  read_liberty $file
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# Read the SDC, after a marker line from which make fails on any warning
puts "reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "read back $::env(READBACK_SDC), clocks: [llength [all_clocks]]"
