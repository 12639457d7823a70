source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives the grid layers no resistance, which stops the grid checks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock wires
# the platform estimates clock wires at 51 ohm/um; the tree is routed on M4 to M7 and mostly
# on M5, whose 19 ohm/um the estimate takes instead
set_wire_rc -clock -layer M5
