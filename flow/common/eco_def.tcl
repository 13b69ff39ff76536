# the routed database as DEF for the ECO session
# Loaded from the .odb, the global router keeps callbacks on the netlist, and
# the resizer's first change crashes it (grt::GRouteDbCbk), so the ECO reads DEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
write_def $::env(RESULTS_DIR)/5_route.def
