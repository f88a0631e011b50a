name,figure,value
dalry_eca,bench_loop_latency_cycles,10
dalry_eca,bench_pass_cycles,1088
dalry_eca,bench_ref_samples_per_100_cycles,100
dalry_eca,cell_area_um2,539768
dalry_eca,core_area_um2,3.10132e+06
dalry_eca,die_area_um2,3.11986e+06
dalry_eca,excepted_endpoints,20740
dalry_eca,exceptions,22
dalry_eca,hold_slack_ns,0.115985
dalry_eca,max_delays_ns,48.695
dalry_eca,period_ns,8.695
dalry_eca,power_mw,22.277
dalry_eca,setup_slack_ns,0.879377
dalry_eca,synth_cells,24275
dalry_eca,timed_endpoints,14758
dalry_eca,wire_length_um,1.46898e+06
dalry_eca-eco,bench_loop_latency_cycles,10
dalry_eca-eco,bench_pass_cycles,1088
dalry_eca-eco,bench_ref_samples_per_100_cycles,100
dalry_eca-eco,cell_area_um2,539768
dalry_eca-eco,core_area_um2,3.10132e+06
dalry_eca-eco,die_area_um2,3.11986e+06
dalry_eca-eco,excepted_endpoints,20756
dalry_eca-eco,exceptions,22
dalry_eca-eco,hold_slack_ns,0.115985
dalry_eca-eco,max_delays_ns,48.695
dalry_eca-eco,period_ns,8.695
dalry_eca-eco,power_mw,22.2816
dalry_eca-eco,setup_slack_ns,0.879377
dalry_eca-eco,synth_cells,24213
dalry_eca-eco,timed_endpoints,14767
dalry_eca-eco,wire_length_um,1.47536e+06
