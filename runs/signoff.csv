name,figure,value
vfe,bench_emission_cycles,8192
vfe,bench_max_stream_emission_cycles,8192
vfe,bench_max_wait_cycles,0
vfe,cell_area_um2,637120
vfe,core_area_um2,3.65504e+06
vfe,die_area_um2,3.71979e+06
vfe,excepted_endpoints,2476
vfe,exceptions,8
vfe,hold_slack_ns,0.03391
vfe,max_delays_ns,12.12
vfe,period_ns,12.12
vfe,power_mw,111.945
vfe,setup_slack_ns,0.358117
vfe,synth_cells,41515
vfe,timed_endpoints,48708
vfe,wire_length_um,3.42318e+06
vfe_eco,bench_emission_cycles,8192
vfe_eco,bench_max_stream_emission_cycles,8192
vfe_eco,bench_max_wait_cycles,0
vfe_eco,cell_area_um2,637605
vfe_eco,core_area_um2,3.65504e+06
vfe_eco,die_area_um2,3.71979e+06
vfe_eco,eco_cells,74
vfe_eco,excepted_endpoints,2480
vfe_eco,exceptions,8
vfe_eco,hold_slack_ns,0.033761
vfe_eco,max_delays_ns,12.12
vfe_eco,period_ns,12.12
vfe_eco,power_mw,112
vfe_eco,setup_slack_ns,0.362218
vfe_eco,synth_cells,41502
vfe_eco,timed_endpoints,48720
vfe_eco,wire_length_um,3.43076e+06
