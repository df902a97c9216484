name,figure,value
fbc8_lane,bench_cycles_per_tile,128
fbc8_lane,cell_area_um2,5056.66
fbc8_lane,core_area_um2,12706.3
fbc8_lane,die_area_um2,13198
fbc8_lane,excepted_endpoints,0
fbc8_lane,exceptions,2
fbc8_lane,hold_slack_ns,0.004805
fbc8_lane,period_ns,0.909
fbc8_lane,power_mw,38.4583
fbc8_lane,setup_slack_ns,0.010814
fbc8_lane,synth_cells,28576
fbc8_lane,timed_endpoints,26890
fbc8_lane,wire_length_um,218082
fbc8_top,bench_noise_pixels_per_kcycle,3969
fbc8_top,bench_pixels_per_kcycle,4000
fbc8_top,cell_area_um2,7583.38
fbc8_top,core_area_um2,141925
fbc8_top,die_area_um2,143649
fbc8_top,excepted_endpoints,688
fbc8_top,exceptions,24
fbc8_top,hold_slack_ns,0.002394
fbc8_top,max_delays_ns,4.209
fbc8_top,period_ns,0.909
fbc8_top,power_mw,335.644
fbc8_top,setup_slack_ns,0.012624
fbc8_top,synth_cells,28947
fbc8_top,timed_endpoints,51643
fbc8_top,wire_length_um,823473
fbc8lp_lane,bench_cycles_per_tile,128
fbc8lp_lane,cell_area_um2,4479.84
fbc8lp_lane,core_area_um2,11750.8
fbc8lp_lane,die_area_um2,12223.9
fbc8lp_lane,excepted_endpoints,0
fbc8lp_lane,exceptions,2
fbc8lp_lane,hold_slack_ns,0.002005
fbc8lp_lane,period_ns,0.909
fbc8lp_lane,power_mw,29.4092
fbc8lp_lane,setup_slack_ns,0.004016
fbc8lp_lane,synth_cells,22282
fbc8lp_lane,timed_endpoints,27012
fbc8lp_lane,wire_length_um,191215
fbc8lp_top,bench_noise_pixels_per_kcycle,3969
fbc8lp_top,bench_pixels_per_kcycle,4000
fbc8lp_top,cell_area_um2,7789.03
fbc8lp_top,core_area_um2,132868
fbc8lp_top,die_area_um2,134535
fbc8lp_top,excepted_endpoints,688
fbc8lp_top,exceptions,24
fbc8lp_top,hold_slack_ns,0.003374
fbc8lp_top,max_delays_ns,4.209
fbc8lp_top,period_ns,0.909
fbc8lp_top,power_mw,263.559
fbc8lp_top,setup_slack_ns,0.031266
fbc8lp_top,synth_cells,29271
fbc8lp_top,timed_endpoints,51643
fbc8lp_top,wire_length_um,843761
fbc_lane,bench_cycles_per_tile,128
fbc_lane,cell_area_um2,5027.42
fbc_lane,core_area_um2,12719.4
fbc_lane,die_area_um2,13220.4
fbc_lane,excepted_endpoints,0
fbc_lane,exceptions,2
fbc_lane,hold_slack_ns,0.009598
fbc_lane,period_ns,0.909
fbc_lane,power_mw,38.4276
fbc_lane,setup_slack_ns,0.022541
fbc_lane,synth_cells,28576
fbc_lane,timed_endpoints,26890
fbc_lane,wire_length_um,220660
fbc_top,bench_noise_pixels_per_kcycle,3000
fbc_top,bench_pixels_per_kcycle,3000
fbc_top,cell_area_um2,7303.03
fbc_top,core_area_um2,106347
fbc_top,die_area_um2,107851
fbc_top,excepted_endpoints,688
fbc_top,exceptions,24
fbc_top,hold_slack_ns,0.003286
fbc_top,max_delays_ns,4.209
fbc_top,period_ns,0.909
fbc_top,power_mw,245.946
fbc_top,setup_slack_ns,0.046016
fbc_top,synth_cells,27484
fbc_top,timed_endpoints,48769
fbc_top,wire_length_um,713855
fbc_top_eco,bench_noise_pixels_per_kcycle,3000
fbc_top_eco,bench_pixels_per_kcycle,3000
fbc_top_eco,cell_area_um2,7306.77
fbc_top_eco,core_area_um2,106347
fbc_top_eco,die_area_um2,107851
fbc_top_eco,excepted_endpoints,688
fbc_top_eco,exceptions,24
fbc_top_eco,hold_slack_ns,0.003286
fbc_top_eco,max_delays_ns,4.209
fbc_top_eco,period_ns,0.909
fbc_top_eco,power_mw,245.946
fbc_top_eco,setup_slack_ns,0.046016
fbc_top_eco,synth_cells,27497
fbc_top_eco,timed_endpoints,48769
fbc_top_eco,wire_length_um,714025
fbc8_top_eco,bench_noise_pixels_per_kcycle,3969
fbc8_top_eco,bench_pixels_per_kcycle,4000
fbc8_top_eco,cell_area_um2,7585.93
fbc8_top_eco,core_area_um2,141925
fbc8_top_eco,die_area_um2,143649
fbc8_top_eco,excepted_endpoints,688
fbc8_top_eco,exceptions,24
fbc8_top_eco,hold_slack_ns,0.002392
fbc8_top_eco,max_delays_ns,4.209
fbc8_top_eco,period_ns,0.909
fbc8_top_eco,power_mw,335.644
fbc8_top_eco,setup_slack_ns,0.01262
fbc8_top_eco,synth_cells,28970
fbc8_top_eco,timed_endpoints,51643
fbc8_top_eco,wire_length_um,823596
