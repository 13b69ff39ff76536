source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is 51 ohm/um, but the tree is routed on M4 and M5 (19 ohm/um)
set_wire_rc -clock -layer M5
