# s_axil_aclk at its pin 3 ps behind clk, the late tolerance of the integration notes (Clocks)
set_clock_latency -source 3 [get_clocks s_axil_aclk]
