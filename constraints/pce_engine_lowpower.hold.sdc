# Low-power engine partition, for the hold stage after routing

source [file join [file dirname [info script]] pce_engine_lowpower.flow.sdc]

# The sign-off timed the port input paths of a trial layout up to 3.9 ps
# shorter than the hold stage's routed extraction did (row_wdata[74] into
# the row control, 14.1 against 18.0 ps). The hold stage therefore takes
# every data input's earliest arrival 5 ps sooner. Sign-off keeps the budget
# of pce_engine.func.sdc.
set_input_delay {*}$outside -min [expr {$input_min - 5}] [get_ports {rst_n key_valid key_data[*] row_valid row_write row_table[*] row_address[*] row_word[*] row_wdata[*] scan_in[*]}]
