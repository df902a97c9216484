name,figure,value
fbc_lane,bench_cycles_per_tile,128
fbc_lane,cell_area_um2,5088.7
fbc_lane,core_area_um2,12719.4
fbc_lane,die_area_um2,13220.4
fbc_lane,excepted_endpoints,0
fbc_lane,exceptions,2
fbc_lane,hold_slack_ns,0.011632
fbc_lane,period_ns,0.909
fbc_lane,power_mw,38.1405
fbc_lane,setup_slack_ns,0.028758
fbc_lane,synth_cells,28576
fbc_lane,timed_endpoints,26890
fbc_lane,wire_length_um,215123
