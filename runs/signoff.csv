name,figure,value
mlse_tile,cell_area_um2,4704.11
mlse_tile,core_area_um2,7141.94
mlse_tile,die_area_um2,7511.69
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.010299
mlse_tile,period_ns,0.931
mlse_tile,power_mw,14.324
mlse_tile,setup_slack_ns,0.059231
mlse_tile,synth_cells,22801
mlse_tile,timed_endpoints,24302
mlse_tile,wire_length_um,156438
mlse_top,bench_llrs_per_cycle,24
mlse_top,cell_area_um2,5240.02
mlse_top,core_area_um2,223511
mlse_top,die_area_um2,233840
mlse_top,excepted_endpoints,1996
mlse_top,exceptions,10
mlse_top,hold_slack_ns,0.01218
mlse_top,max_delays_ns,10.931
mlse_top,period_ns,0.931
mlse_top,power_mw,253.489
mlse_top,setup_slack_ns,0.020234
mlse_top,synth_cells,11070
mlse_top,timed_endpoints,21336
mlse_top,wire_length_um,1.40593e+06
