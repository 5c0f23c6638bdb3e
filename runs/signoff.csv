name,figure,value
vfe,bench_emission_cycles,8192
vfe,bench_max_stream_emission_cycles,8192
vfe,bench_max_wait_cycles,0
vfe,cell_area_um2,628333
vfe,core_area_um2,3.65504e+06
vfe,die_area_um2,3.71979e+06
vfe,excepted_endpoints,2476
vfe,exceptions,8
vfe,hold_slack_ns,0.014815
vfe,max_delays_ns,12.12
vfe,period_ns,12.12
vfe,power_mw,111.843
vfe,setup_slack_ns,0.374604
vfe,synth_cells,41515
vfe,timed_endpoints,48720
vfe,wire_length_um,3.44489e+06
vfe_eco,bench_emission_cycles,8192
vfe_eco,bench_max_stream_emission_cycles,8192
vfe_eco,bench_max_wait_cycles,0
vfe_eco,cell_area_um2,628333
vfe_eco,core_area_um2,3.65504e+06
vfe_eco,die_area_um2,3.71979e+06
vfe_eco,eco_cells,0
vfe_eco,excepted_endpoints,2480
vfe_eco,exceptions,8
vfe_eco,hold_slack_ns,0.014895
vfe_eco,max_delays_ns,12.12
vfe_eco,period_ns,12.12
vfe_eco,power_mw,111.872
vfe_eco,setup_slack_ns,0.374604
vfe_eco,synth_cells,41502
vfe_eco,timed_endpoints,48728
vfe_eco,wire_length_um,3.45153e+06
