# 400 ps of source latency ahead of the core clock pin, as from a long feed,
# which puts every flop past the insertion limit
set_clock_latency -source 400 [get_clocks clk]
