set clk_period 903.3
source constraints/ascoli_mlsd_clocks.sdc
create_clock -name clk -period $clk_period [get_ports {clk}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -max [get_ports {s_axis_tvalid}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max [get_ports {trig_flag}]
