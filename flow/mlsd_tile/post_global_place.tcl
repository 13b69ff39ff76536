source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

stitch_scan_chain scan_in scan_out $::env(SCAN_OUT_BUFFER)
global_connect
estimate_parasitics -placement
