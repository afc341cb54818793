name,figure,value
mlse_tile,cell_area_um2,4088.92
mlse_tile,core_area_um2,6478.16
mlse_tile,die_area_um2,6830.53
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.011583
mlse_tile,period_ns,0.931
mlse_tile,power_mw,12.6235
mlse_tile,setup_slack_ns,0.051662
mlse_tile,synth_cells,19736
mlse_tile,timed_endpoints,24302
mlse_tile,wire_length_um,123707
mlse_top,bench_llrs_per_cycle,24
mlse_top,cell_area_um2,4430.09
mlse_top,core_area_um2,204896
mlse_top,die_area_um2,214790
mlse_top,excepted_endpoints,1011
mlse_top,exceptions,11
mlse_top,hold_slack_ns,0.011964
mlse_top,max_delays_ns,10.931
mlse_top,period_ns,0.931
mlse_top,power_mw,224.377
mlse_top,setup_slack_ns,0.086244
mlse_top,synth_cells,11071
mlse_top,timed_endpoints,21340
mlse_top,wire_length_um,1.35119e+06
