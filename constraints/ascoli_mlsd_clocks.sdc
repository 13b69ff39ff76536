# times in ps and capacitances in fF, as in the asap7 liberty

# clocks, both rising at time 0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name s_axil_aclk -period $axi_period [get_ports s_axil_aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
