name,figure,value
dedx_trigger,bench_cycles_per_track,8
dedx_trigger,bench_engine_cycles_per_track,4
dedx_trigger,bench_latency_hit_cycles,39.38
dedx_trigger,bench_latency_ns,532.1
dedx_trigger,cell_area_um2,523839
dedx_trigger,core_area_um2,4.09546e+06
dedx_trigger,die_area_um2,4.18201e+06
dedx_trigger,excepted_endpoints,11052
dedx_trigger,exceptions,30
dedx_trigger,hold_slack_ns,0.125586
dedx_trigger,max_delays_ns,31.5
dedx_trigger,period_ns,12.475
dedx_trigger,power_mw,86.1659
dedx_trigger,setup_slack_ns,0.069307
dedx_trigger,synth_cells,33754
dedx_trigger,timed_endpoints,64768
dedx_trigger,wire_length_um,2.74638e+06
dedx_trigger_88mhz,bench_cycles_per_track,8
dedx_trigger_88mhz,bench_engine_cycles_per_track,4
dedx_trigger_88mhz,bench_latency_hit_cycles,39.38
dedx_trigger_88mhz,bench_latency_ns,484.7
dedx_trigger_88mhz,cell_area_um2,523839
dedx_trigger_88mhz,core_area_um2,4.09546e+06
dedx_trigger_88mhz,die_area_um2,4.18201e+06
dedx_trigger_88mhz,excepted_endpoints,11052
dedx_trigger_88mhz,exceptions,30
dedx_trigger_88mhz,hold_slack_ns,0.125586
dedx_trigger_88mhz,max_delays_ns,31.5
dedx_trigger_88mhz,period_ns,11.341
dedx_trigger_88mhz,power_mw,94.7396
dedx_trigger_88mhz,setup_slack_ns,0.069307
dedx_trigger_88mhz,synth_cells,33754
dedx_trigger_88mhz,timed_endpoints,64768
dedx_trigger_88mhz,wire_length_um,2.74638e+06
dedx_trigger_compact,bench_cycles_per_track,8
dedx_trigger_compact,bench_engine_cycles_per_track,4
dedx_trigger_compact,bench_latency_hit_cycles,39.38
dedx_trigger_compact,bench_latency_ns,532.1
dedx_trigger_compact,cell_area_um2,516729
dedx_trigger_compact,core_area_um2,3.45417e+06
dedx_trigger_compact,die_area_um2,3.53267e+06
dedx_trigger_compact,excepted_endpoints,11056
dedx_trigger_compact,exceptions,30
dedx_trigger_compact,hold_slack_ns,0.130522
dedx_trigger_compact,max_delays_ns,31.5
dedx_trigger_compact,period_ns,12.475
dedx_trigger_compact,power_mw,85.6732
dedx_trigger_compact,setup_slack_ns,0.554891
dedx_trigger_compact,synth_cells,33754
dedx_trigger_compact,timed_endpoints,64773
dedx_trigger_compact,wire_length_um,2.61825e+06
