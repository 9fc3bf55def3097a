source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops power analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the platform estimates clock wires at 51 ohm/um, while the tree's trunks are routed on M5 and above at 19 ohm/um
set_wire_rc -clock -layer M5
