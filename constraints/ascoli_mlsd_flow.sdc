set clk_period 903.3
set axi_period 1806.6
source constraints/ascoli_mlsd_clocks.sdc
source constraints/ascoli_mlsd_ports.sdc

# scan_en is left free here, so that the shift paths get hold repair
# It only switches while the clocks run at the shift rate, and sign-off times it
# in the shift mode, so it gets the half shift period that mode allows.
set shift_period 10000
set_max_delay [expr {$shift_period / 2}] -from [get_ports scan_en]
