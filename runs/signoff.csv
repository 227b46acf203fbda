name,figure,value
izola_rms,bench_cycles,31966
izola_rms,bench_latency_cycles,13
izola_rms,bench_pixels_per_cycle,3
izola_rms,cell_area_um2,576413
izola_rms,core_area_um2,3.89238e+06
izola_rms,die_area_um2,4.13308e+06
izola_rms,excepted_endpoints,8
izola_rms,exceptions,4
izola_rms,hold_slack_ns,0.031806
izola_rms,max_delays_ns,4
izola_rms,period_ns,8.47
izola_rms,power_mw,64.6881
izola_rms,setup_slack_ns,0.623449
izola_rms,synth_cells,22780
izola_rms,timed_endpoints,29116
izola_rms,wire_length_um,2.54068e+06
izola_rms_a1,bench_cycles,31966
izola_rms_a1,bench_latency_cycles,13
izola_rms_a1,bench_pixels_per_cycle,3
izola_rms_a1,cell_area_um2,576413
izola_rms_a1,core_area_um2,3.89238e+06
izola_rms_a1,die_area_um2,4.13308e+06
izola_rms_a1,excepted_endpoints,8
izola_rms_a1,exceptions,4
izola_rms_a1,hold_slack_ns,0.031796
izola_rms_a1,max_delays_ns,4
izola_rms_a1,period_ns,8.47
izola_rms_a1,power_mw,64.7092
izola_rms_a1,setup_slack_ns,0.623449
izola_rms_a1,synth_cells,22637
izola_rms_a1,timed_endpoints,29116
izola_rms_a1,wire_length_um,2.54458e+06
izola_rms_eco,bench_cycles,31966
izola_rms_eco,bench_latency_cycles,13
izola_rms_eco,bench_pixels_per_cycle,3
izola_rms_eco,cell_area_um2,579347
izola_rms_eco,core_area_um2,3.89238e+06
izola_rms_eco,die_area_um2,4.13308e+06
izola_rms_eco,eco_disturbed_pct,0.707807
izola_rms_eco,excepted_endpoints,8
izola_rms_eco,exceptions,4
izola_rms_eco,hold_slack_ns,0.031796
izola_rms_eco,max_delays_ns,4
izola_rms_eco,period_ns,8.47
izola_rms_eco,power_mw,64.8626
izola_rms_eco,setup_slack_ns,0.629097
izola_rms_eco,synth_cells,32203
izola_rms_eco,timed_endpoints,29116
izola_rms_eco,wire_length_um,2.58344e+06
