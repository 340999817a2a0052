# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, whose resistance is well under the platform's estimate.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis; take the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
