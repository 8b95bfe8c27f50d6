# Grebe layer resistance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power layers the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
