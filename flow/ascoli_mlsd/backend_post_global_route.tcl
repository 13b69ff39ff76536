source $::env(PROJECT_DIR)/flow/ascoli_mlsd/backend_report.tcl

# the arrival procedures come with the flow constraints, which this stage does not read
source /opt/signoff/sdc.tcl

estimate_parasitics -global_routing
report_corner_slack "global route"
report_tree
report_cell_mix
