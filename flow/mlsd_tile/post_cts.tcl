source $::env(PROJECT_DIR)/flow/common/report_placed.tcl

# constraints again, so that port delays count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_insertion clk
report_tile_timing
report_cell_mix
