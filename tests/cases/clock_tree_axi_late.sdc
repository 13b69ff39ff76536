# the AXI clock 25 ps late at its pin, which puts its flops beyond the 10 ps offset bound
set_clock_latency -source 25 [get_clocks s_axil_aclk]
