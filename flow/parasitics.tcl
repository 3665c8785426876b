source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 and up, so their estimate takes M5 rather than
# the platform's mean of all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the supply
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
