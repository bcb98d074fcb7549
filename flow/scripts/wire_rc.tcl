# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, and M5, where the tree is routed, has 19.
set_wire_rc -clock -layer M5
