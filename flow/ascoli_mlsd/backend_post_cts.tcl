source $::env(PROJECT_DIR)/flow/ascoli_mlsd/backend_report.tcl

# port budgets again, now from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
report_corner_slack "cts before repair"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_slack "cts"
report_tree
report_cell_mix
report_worst_paths
