# s_axil_aclk at its pin 20 ps ahead of clk, the early tolerance of the integration notes (Clocks)
set_clock_latency -source -20 [get_clocks s_axil_aclk]
