set clk_period 903.3
set axi_period 1806.6
source constraints/ascoli_mlsd_clocks.sdc
source constraints/ascoli_mlsd_ports.sdc

# Sign-off times the stream inputs from the register nearest the mean arrival
# of the routed tree, which the flow's choice at the tree stage need not be:
# the first routed top met hold on them in the flow and missed it by 19.8 ps
# at FF at sign-off, on input registers clocked 57 ps after sign-off's
# reference. The flow repairs them against a minimum 30 ps below the
# specification's.
set_input_delay {*}$core_clock -min -30 $stream_inputs

# scan_en is left free here, so that the shift paths get hold repair
# It only switches while the clocks run at the shift rate, and sign-off times it
# in the shift mode, so it gets the half shift period that mode allows.
set shift_period 10000
set_max_delay [expr {$shift_period / 2}] -from [get_ports scan_en]
