# Wire values of the platform, with clock wires at M5's values. The platform
# estimates clock wires at 51 ohm/um, where the tree is routed on M4 and above
# and M5 has 19, so its estimate would lengthen the tree by half.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
