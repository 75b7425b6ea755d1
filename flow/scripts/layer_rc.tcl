source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, which is the lower metals.
# The tree is routed on M5 and above, so estimate it with M5.
set_wire_rc -clock -layer M5
