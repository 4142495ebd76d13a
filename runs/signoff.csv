name,figure,value
ssca,bench_capacity_gps,2.6991
ssca,bench_sustained_gps,2.401
ssca,cell_area_um2,19186.8
ssca,core_area_um2,49327.5
ssca,die_area_um2,51317.1
ssca,excepted_endpoints,7586
ssca,exceptions,18
ssca,hold_slack_ns,0.004861
ssca,max_delays_ns,12.777
ssca,period_ns,1.111
ssca,power_mw,135.519
ssca,setup_slack_ns,0.026449
ssca,synth_cells,137750
ssca,timed_endpoints,83627
ssca,wire_length_um,1.07329e+06
