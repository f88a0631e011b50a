name,figure,value
dalry_eca,bench_loop_latency_cycles,10
dalry_eca,bench_pass_cycles,1088
dalry_eca,bench_ref_samples_per_100_cycles,100
dalry_eca,cell_area_um2,544647
dalry_eca,core_area_um2,3.10556e+06
dalry_eca,die_area_um2,3.11952e+06
dalry_eca,excepted_endpoints,20916
dalry_eca,exceptions,22
dalry_eca,hold_slack_ns,0.074914
dalry_eca,max_delays_ns,48.695
dalry_eca,period_ns,8.695
dalry_eca,power_mw,22.1301
dalry_eca,setup_slack_ns,0.871988
dalry_eca,synth_cells,24202
dalry_eca,timed_endpoints,14847
dalry_eca,wire_length_um,1.44552e+06
dalry_eca_135,bench_loop_latency_cycles,10
dalry_eca_135,bench_pass_cycles,1087
dalry_eca_135,bench_ref_samples_per_100_cycles,100
dalry_eca_135,cell_area_um2,544647
dalry_eca_135,core_area_um2,3.10556e+06
dalry_eca_135,die_area_um2,3.11952e+06
dalry_eca_135,excepted_endpoints,20916
dalry_eca_135,exceptions,22
dalry_eca_135,hold_slack_ns,0.074914
dalry_eca_135,max_delays_ns,47.407
dalry_eca_135,period_ns,7.407
dalry_eca_135,power_mw,26.0025
dalry_eca_135,setup_slack_ns,0.247717
dalry_eca_135,synth_cells,24202
dalry_eca_135,timed_endpoints,14847
dalry_eca_135,wire_length_um,1.44552e+06
