name,figure,value
madanga,bench_fb_latency_cycles,37
madanga,bench_lms_pass_cycles,790
madanga,bench_power_window_end_ns,6.25034e+06
madanga,bench_power_window_start_ns,1.87522e+06
madanga,cell_area_um2,1.02356e+06
madanga,core_area_um2,2.71656e+06
madanga,die_area_um2,5.60742e+06
madanga,excepted_endpoints,16452
madanga,exceptions,31
madanga,hold_slack_ns,0.030689
madanga,max_delays_ns,7.2
madanga,multicycles,120
madanga,period_ns,7.2338
madanga,power_mw,57.5221
madanga,setup_slack_ns,0.039822
madanga,synth_cells,61306
madanga,timed_endpoints,71510
madanga,wire_length_um,3.66351e+06
