name,figure,value
mlsd_tile,cell_area_um2,5534.13
mlsd_tile,core_area_um2,9526.22
mlsd_tile,die_area_um2,9974.35
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.00899
mlsd_tile,period_ns,0.9033
mlsd_tile,power_mw,23.7437
mlsd_tile,setup_slack_ns,0.009798
mlsd_tile,synth_cells,41904
mlsd_tile,timed_endpoints,12096
mlsd_tile,wire_length_um,189272
