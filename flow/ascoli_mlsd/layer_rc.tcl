source $::env(PROJECT_DIR)/flow/common/wire_rc.tcl

# the kit gives M8 and M9 no resistance, and the drop analysis refuses a grid on them without one
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
