source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

check_clock_gate_enable scan_en
swap_scan_flops scan_en
