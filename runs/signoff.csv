name,figure,value
vfe,bench_emission_cycles,8192
vfe,cell_area_um2,644503
vfe,core_area_um2,3.65271e+06
vfe,die_area_um2,3.71701e+06
vfe,excepted_endpoints,2472
vfe,exceptions,8
vfe,hold_slack_ns,0.026233
vfe,max_delays_ns,12.12
vfe,period_ns,12.12
vfe,power_mw,112.558
vfe,setup_slack_ns,0.264855
vfe,synth_cells,41515
vfe,timed_endpoints,48706
vfe,wire_length_um,3.45758e+06
