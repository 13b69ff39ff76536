source $::env(PROJECT_DIR)/flow/common/report_placed.tcl
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_tile_timing
report_cell_mix
