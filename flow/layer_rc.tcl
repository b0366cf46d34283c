# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops power grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M4 and M5, where the tree is routed. The platform's clock
# wire is nearly three times as resistive as M5, which overstates insertion delay.
set_wire_rc -clock -layers {M4 M5}
