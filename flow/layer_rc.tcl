# Grebe layer resistance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power layers the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, where the tree's trunks run, in place of the
# platform's far more resistive average
set_wire_rc -clock -layer M5
