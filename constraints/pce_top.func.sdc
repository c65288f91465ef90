# Top level, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock: the divider's gate passes every second clk edge, so axi_clk rises
# on clk edges 1 and 5 and falls on edge 2.
set axi_gate [get_pins u_clock_divider.u_gate.u_icg/GCLK]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Scan shift is off in this mode, so scan_en holds every scan mux on its data input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival of each clock's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Keys
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$core -max 450 $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max 500 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# Results
set result_ports [get_ports {result_valid result_hit result_priority[*] result_action[*] result_tag[*]}]
set_output_delay {*}$core -max 500 $result_ports
set_output_delay {*}$core -min 0 $result_ports

# AXI4-Lite, against axi_clk
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Reset and AXI clock phase
set control_inputs [get_ports {rst_n clk_axi_phase}]
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# Scan
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
