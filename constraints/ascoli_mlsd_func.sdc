# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

set clk_period 903.3
set axi_period 1806.6
source constraints/ascoli_mlsd_clocks.sdc
source constraints/ascoli_mlsd_ports.sdc
