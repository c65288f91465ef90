# Compact top level, for the layout flow

source [file join [file dirname [info script]] pce_top.flow.sdc]

# As in the compact partition, routing took up to 11.5 ps of hold from the
# register behind a core input pin (key_tag[1] into the key ingress, run
# r25), so the flow takes the core inputs' earliest arrival 10 ps sooner:
# their paths are repaired to 35 ps and the rest of the top to 25 ps. The
# AXI4-Lite inputs keep theirs, since their hold is not short and their setup
# carries the metal ECO's paths. Sign-off keeps the budget of pce_top.func.sdc.
set_input_delay {*}$core -min -10 [get_ports {key_valid key_data[*] key_tag[*] rst_n clk_axi_phase scan_in[*]}]
