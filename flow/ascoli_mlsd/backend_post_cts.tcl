source $::env(PROJECT_DIR)/flow/ascoli_mlsd/backend_report.tcl

# port budgets again, now from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
report_corner_slack "cts before repair"
report_tree

source $::env(PROJECT_DIR)/flow/ascoli_mlsd/clock_balance.tcl
# registers far from their leaf buffer, before any timing is judged
reattach_far_sinks 55

# The AXI tree's root delay aims 28.1 ps early, the fifth pass's shift from
# the tree stage to the routed extraction with the same SLVT chain (1.2 ps
# late, then 29.3 ps late); its buffers are then sized within SLVT.
balance_axi_root BUFx2_ASAP7_75t_SL {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} 28.1
# the AXI ports' budgets follow the AXI flops' new mean arrival
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
report_corner_slack "cts after the AXI root delay"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_slack "cts"
report_tree
report_cell_mix
report_worst_paths
