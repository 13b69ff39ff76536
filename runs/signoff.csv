name,figure,value
mlsd_tile,cell_area_um2,5529.61
mlsd_tile,core_area_um2,10692.9
mlsd_tile,die_area_um2,11167.5
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.009536
mlsd_tile,period_ns,0.9033
mlsd_tile,power_mw,23.6351
mlsd_tile,setup_slack_ns,0.00823
mlsd_tile,synth_cells,41904
mlsd_tile,timed_endpoints,12096
mlsd_tile,wire_length_um,189120
