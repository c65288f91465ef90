# Wire estimates of the layout flow

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree is routed. The platform's clock
# value (51 ohm/um) is well above M5's and overstates insertion and skew.
set_wire_rc -clock -layer M5
