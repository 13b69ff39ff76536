# the top's 17 scan chains, stitched by location once the flops have places
source $::env(PROJECT_DIR)/flow/ascoli_mlsd/scan_chains.tcl

stitch_top_chains $::env(SCAN_OUT_BUFFER)
global_connect
estimate_parasitics -placement
