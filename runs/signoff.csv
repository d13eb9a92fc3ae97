name,figure,value
anafi_xfb,bench_latency_cycles,15
anafi_xfb,bench_line_cycles,2
anafi_xfb,cell_area_um2,20186.7
anafi_xfb,core_area_um2,47003.3
anafi_xfb,die_area_um2,47950.4
anafi_xfb,excepted_endpoints,4
anafi_xfb,exceptions,6
anafi_xfb,hold_slack_ns,-0.043364
anafi_xfb,max_delays_ns,10.9375
anafi_xfb,period_ns,0.9375
anafi_xfb,power_mw,120.84
anafi_xfb,setup_slack_ns,-0.158283
anafi_xfb,synth_cells,104313
anafi_xfb,timed_endpoints,119060
anafi_xfb,wire_length_um,979622
