name,figure,value
fbc_lane,bench_cycles_per_tile,128
fbc_lane,cell_area_um2,5053.75
fbc_lane,core_area_um2,12384.4
fbc_lane,die_area_um2,12879.9
fbc_lane,excepted_endpoints,0
fbc_lane,exceptions,2
fbc_lane,hold_slack_ns,0.010089
fbc_lane,period_ns,0.909
fbc_lane,power_mw,38.1444
fbc_lane,setup_slack_ns,0.036579
fbc_lane,synth_cells,28576
fbc_lane,timed_endpoints,26890
fbc_lane,wire_length_um,208700
