name,figure,value
ssca,bench_capacity_gps,2.6983
ssca,bench_sustained_gps,2.4008
ssca,cell_area_um2,18666.2
ssca,core_area_um2,49327.5
ssca,die_area_um2,51317.1
ssca,excepted_endpoints,8666
ssca,exceptions,18
ssca,hold_slack_ns,0.00412
ssca,max_delays_ns,12.777
ssca,period_ns,1.111
ssca,power_mw,134.331
ssca,setup_slack_ns,0.019261
ssca,synth_cells,133982
ssca,timed_endpoints,83942
ssca,wire_length_um,1.05094e+06
