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
