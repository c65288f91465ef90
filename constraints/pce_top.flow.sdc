# Top level, for the layout flow

# Take the functional constraints and free scan_en, so that layout buffers
# its net and repairs hold on the shift paths. Sign-off holds it per mode.
source [file join [file dirname [info script]] pce_top.func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en moves only around shift, whose clock is 10 ns, so its tree gets
# ten cycles of the capturing clock for setup; hold stays at the launching
# edge. Both count in the capturing clock, since axi_clk registers and
# gates capture it too.
set_multicycle_path -setup -end 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
