name,figure,value
dalry_eca,bench_loop_latency_cycles,10
dalry_eca,bench_pass_cycles,1088
dalry_eca,bench_ref_samples_per_100_cycles,100
dalry_eca,cell_area_um2,531140
dalry_eca,core_area_um2,3.11986e+06
dalry_eca,die_area_um2,3.11986e+06
dalry_eca,excepted_endpoints,772
dalry_eca,exceptions,16
dalry_eca,hold_slack_ns,0.120002
dalry_eca,max_delays_ns,8.695
dalry_eca,period_ns,8.695
dalry_eca,power_mw,48.7155
dalry_eca,setup_slack_ns,0.220478
dalry_eca,synth_cells,25725
dalry_eca,timed_endpoints,22243
dalry_eca,wire_length_um,1.42849e+06
