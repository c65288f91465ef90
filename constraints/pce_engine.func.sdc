# Engine partition, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode, so scan_en holds every scan mux on its data input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays and checks carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets
#
# The spine registers both sides of every partition port, beside the pins and
# at most 18 um of spine wire away, so one set holds in R0 and MY alike. They
# count from the mean clock arrival, with SS figures for the spine side:
#   inputs, max   200 ps   spine scan flop 100 ps + BUFx4 and wire 50 ps
#                          + 30 ps of spine clock against the mean = 180 ps
#   inputs, min     0 ps   FF flop and buffer 45 ps - 30 ps of clock > 0
#   outputs, max  150 ps   BUFx4 and wire 50 ps + spine setup 35 ps
#                          + 30 ps of clock = 115 ps
#   outputs, min  -20 ps   spine hold and clock less the buffer = 13 ps
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 200
set input_min 0
set output_max 150
set output_min -20

# Reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Key
set key_ports [get_ports {key_valid key_data[*]}]
set_input_delay {*}$outside -max $input_max $key_ports
set_input_delay {*}$outside -min $input_min $key_ports

# Row commands
set row_ports [get_ports {row_valid row_write row_table[*] row_address[*] row_word[*] row_wdata[*]}]
set_input_delay {*}$outside -max $input_max $row_ports
set_input_delay {*}$outside -min $input_min $row_ports

# Row read return
set return_ports [get_ports {row_rvalid row_rdata[*]}]
set_output_delay {*}$outside -max $output_max $return_ports
set_output_delay {*}$outside -min $output_min $return_ports

# Results
set result_ports [get_ports {result_valid result_hit result_priority[*] result_action[*]}]
set_output_delay {*}$outside -max $output_max $result_ports
set_output_delay {*}$outside -min $output_min $result_ports

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in[*]}]
# The scan outputs are the only unregistered outputs: se's drive the top's
# scan_out ports, whose budget is 500 ps, through a buffer and up to 60 um of
# wire (about 70 ps at SS), so 600 ps here leaves 30 ps over. The others
# feed the next partition's scan_in, which is timed inside that partition.
set scan_output_max 600
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
