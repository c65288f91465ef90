# Compact engine partition, for the layout flow

source [file join [file dirname [info script]] pce_engine.flow.sdc]

# The hold repair times a port's input wire from the placement estimate, and
# routing took 15 to 19 ps of hold from the first register behind an input
# pin (scan_in[6] into the row control, run r25; rst_n, run r18). The flow
# therefore takes every data input's earliest arrival 10 ps sooner, so that
# port paths are repaired to 35 ps and the rest of the partition to 25 ps.
# Sign-off keeps the budget of pce_engine.func.sdc.
set_input_delay {*}$outside -min [expr {$input_min - 10}] [get_ports {rst_n key_valid key_data[*] row_valid row_write row_table[*] row_address[*] row_word[*] row_wdata[*] scan_in[*]}]
