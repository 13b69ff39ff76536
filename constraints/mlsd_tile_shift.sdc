set clock_period 10000
source constraints/mlsd_tile_clock.sdc

# shift holds the scan enable high, so the clock gate passes every edge
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at half the shift period
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.50 * $clock_period}] $shift_inputs
set_input_delay {*}$outside -min 30 $shift_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
