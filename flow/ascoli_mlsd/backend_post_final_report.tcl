source $::env(PROJECT_DIR)/flow/ascoli_mlsd/backend_report.tcl

# the arrival procedures come with the flow constraints, which this stage does not read
source /opt/signoff/sdc.tcl

# one extraction, read for each corner, since a single read left fast hold off
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corner_slack "final"
report_tree
report_cell_mix
report_worst_paths
