set clock_period 903.3
source constraints/mlsd_tile_clock.sdc

# functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
source constraints/mlsd_tile_ports.sdc
