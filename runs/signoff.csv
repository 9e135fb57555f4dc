name,figure,value
dedx_trigger,bench_cycles_per_track,8
dedx_trigger,bench_engine_cycles_per_track,4
dedx_trigger,bench_latency_hit_cycles,39.38
dedx_trigger,bench_latency_ns,532.1
dedx_trigger,cell_area_um2,514032
dedx_trigger,core_area_um2,4.09546e+06
dedx_trigger,die_area_um2,4.18201e+06
dedx_trigger,excepted_endpoints,11032
dedx_trigger,exceptions,30
dedx_trigger,hold_slack_ns,0.135354
dedx_trigger,max_delays_ns,32
dedx_trigger,period_ns,12.475
dedx_trigger,power_mw,86.0324
dedx_trigger,setup_slack_ns,0.326255
dedx_trigger,synth_cells,33800
dedx_trigger,timed_endpoints,64390
dedx_trigger,wire_length_um,2.70772e+06
dedx_trigger_eco,bench_cycles_per_track,8
dedx_trigger_eco,bench_engine_cycles_per_track,4
dedx_trigger_eco,bench_latency_hit_cycles,39.38
dedx_trigger_eco,bench_latency_ns,532.1
dedx_trigger_eco,cell_area_um2,514032
dedx_trigger_eco,core_area_um2,4.09546e+06
dedx_trigger_eco,die_area_um2,4.18201e+06
dedx_trigger_eco,excepted_endpoints,11036
dedx_trigger_eco,exceptions,30
dedx_trigger_eco,hold_slack_ns,0.13529
dedx_trigger_eco,max_delays_ns,32
dedx_trigger_eco,period_ns,12.475
dedx_trigger_eco,power_mw,86.0414
dedx_trigger_eco,setup_slack_ns,0.326255
dedx_trigger_eco,synth_cells,33311
dedx_trigger_eco,timed_endpoints,64396
dedx_trigger_eco,wire_length_um,2.71071e+06
