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

# The shifts from the tree stage to the routed extraction are those of this
# placement with a chain of 16 BUFx2_ASAP7_75t_SL: at the tree stage the AXI
# flops were 27.9 ps ahead of the core flops at SS and 40.6 ps at FF, once
# routed 1.6 ps and 25.9 ps (15.9 ps at TT).
balance_axi_root BUFx16f_ASAP7_75t_SL {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} 6 {slow 26.3 fast 14.7}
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
