name,figure,value
madanga,bench_fb_latency_cycles,37
madanga,bench_lms_pass_cycles,790
madanga,cell_area_um2,1.02145e+06
madanga,core_area_um2,2.71656e+06
madanga,die_area_um2,5.60742e+06
madanga,excepted_endpoints,16442
madanga,exceptions,31
madanga,hold_slack_ns,0.014349
madanga,max_delays_ns,7.2
madanga,multicycles,120
madanga,period_ns,7.2338
madanga,power_mw,41.0396
madanga,setup_slack_ns,0.04035
madanga,synth_cells,61161
madanga,timed_endpoints,71505
madanga,wire_length_um,3.64738e+06
