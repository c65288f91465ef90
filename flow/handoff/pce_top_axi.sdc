# AXI4-Lite ports of pce_top in a chip

# Read this file after the chip's clocks and port delays, with two variables
# set: pce_top_instance, the hierarchical name of the pce_top instance, and
# axi_clock, the chip's 500 MHz AXI clock. axi_clock must come from the same
# source as the clock on the instance's clk pin, at half its frequency, with
# every rising edge on a rising edge of clk.
#
# The timing views of pce_top have one clock pin, clk, so they give the
# AXI4-Lite arcs against every clk edge. Inside the top these ports are
# launched and captured by axi_clk, which the clock divider gates from every
# second clk edge. The chip must drive clk_axi_phase high in each clk cycle
# that ends on a rising edge of axi_clock, and low in the others. The divider
# then passes exactly the edges on which axi_clock rises, and every AXI4-Lite
# transfer has two clk periods from launch to capture. Without these
# multicycle paths a chip run times the AXI4-Lite ports 1 ns short.

set pce_top_axi_inputs [get_pins -quiet [lmap port {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready} { string cat $pce_top_instance/$port }]]
set pce_top_axi_outputs [get_pins -quiet [lmap port {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]} { string cat $pce_top_instance/$port }]]
if {[llength $pce_top_axi_inputs] != 82 || [llength $pce_top_axi_outputs] != 41} {
  error "pce_top_axi.sdc: $pce_top_instance has [llength $pce_top_axi_inputs] of 82 AXI4-Lite input pins and [llength $pce_top_axi_outputs] of 41 output pins"
}

# Inputs, launched by axi_clock and captured two clk edges later
# Multicycle: the capture is at the second clk edge after launch, and hold
# stays on the launch edge, because axi_clk inside the top rises only on the
# edges of axi_clock while clk_axi_phase follows the rule above.
set_multicycle_path 2 -setup -end -from [get_clocks $axi_clock] -through $pce_top_axi_inputs
set_multicycle_path 1 -hold -end -from [get_clocks $axi_clock] -through $pce_top_axi_inputs

# Outputs, launched on an axi_clk edge and captured by axi_clock
# Multicycle: the launch is two clk edges before the capturing edge of
# axi_clock, and hold stays on the capturing edge, for the same reason.
set_multicycle_path 2 -setup -start -through $pce_top_axi_outputs -to [get_clocks $axi_clock]
set_multicycle_path 1 -hold -start -through $pce_top_axi_outputs -to [get_clocks $axi_clock]
