name,figure,value
ssca,bench_capacity_gps,2.6983
ssca,bench_sustained_gps,2.4008
ssca,cell_area_um2,18461.9
ssca,core_area_um2,49327.5
ssca,die_area_um2,51317.1
ssca,excepted_endpoints,8656
ssca,exceptions,18
ssca,hold_slack_ns,0.002106
ssca,max_delays_ns,12.777
ssca,period_ns,1.111
ssca,power_mw,134.085
ssca,setup_slack_ns,0.030844
ssca,synth_cells,133014
ssca,timed_endpoints,83632
ssca,wire_length_um,1.02977e+06
