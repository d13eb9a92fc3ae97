name,figure,value
anafi_xfb,bench_draw_bubble_cycles,0
anafi_xfb,bench_draw_cycles_one_vertex,7.75
anafi_xfb,bench_latency_cycles,15
anafi_xfb,bench_latency_cycles_paced,17
anafi_xfb,bench_line_cycles,2
anafi_xfb,bench_line_cycles_four_slots,4.001
anafi_xfb,bench_vis_line_cycles,2
anafi_xfb,bench_vis_share,0.5
anafi_xfb,bench_zero_draw_cycles,8
anafi_xfb,cell_area_um2,14081.1
anafi_xfb,core_area_um2,37652.1
anafi_xfb,die_area_um2,38500.3
anafi_xfb,excepted_endpoints,4
anafi_xfb,exceptions,6
anafi_xfb,hold_slack_ns,0.002669
anafi_xfb,max_delays_ns,10.9375
anafi_xfb,period_ns,0.9375
anafi_xfb,power_mw,121.821
anafi_xfb,setup_slack_ns,0.005228
anafi_xfb,synth_cells,68942
anafi_xfb,timed_endpoints,87004
anafi_xfb,wire_length_um,787755
anafi_xfb_eco,bench_draw_bubble_cycles,0
anafi_xfb_eco,bench_draw_cycles_one_vertex,7.75
anafi_xfb_eco,bench_latency_cycles,15
anafi_xfb_eco,bench_latency_cycles_paced,17
anafi_xfb_eco,bench_line_cycles,2
anafi_xfb_eco,bench_line_cycles_four_slots,4.001
anafi_xfb_eco,bench_vis_line_cycles,2
anafi_xfb_eco,bench_vis_share,0.5
anafi_xfb_eco,bench_zero_draw_cycles,8
anafi_xfb_eco,cell_area_um2,14290.8
anafi_xfb_eco,core_area_um2,37652.1
anafi_xfb_eco,die_area_um2,38500.3
anafi_xfb_eco,eco_changed_pct,2.28416
anafi_xfb_eco,excepted_endpoints,4
anafi_xfb_eco,exceptions,6
anafi_xfb_eco,hold_slack_ns,-0.014727
anafi_xfb_eco,max_delays_ns,10.9375
anafi_xfb_eco,period_ns,0.9375
anafi_xfb_eco,power_mw,122.004
anafi_xfb_eco,setup_slack_ns,0.004179
anafi_xfb_eco,synth_cells,71103
anafi_xfb_eco,timed_endpoints,87626
anafi_xfb_eco,wire_length_um,833829
