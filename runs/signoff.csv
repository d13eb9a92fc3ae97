name,figure,value
anafi_xfb,bench_barrier_clip_short_bursts,7
anafi_xfb,bench_bind_beats_stale_dwords,0
anafi_xfb,bench_bind_draw_first_write_cycles,16
anafi_xfb,bench_bind_draw_settled_first_write_cycles,16
anafi_xfb,bench_displaced_waiting_lines,124
anafi_xfb,bench_draw_bubble_cycles,0
anafi_xfb,bench_draw_cycles_one_vertex,7.75
anafi_xfb,bench_gap_latency_cycles_19,13
anafi_xfb,bench_gap_latency_cycles_20,13
anafi_xfb,bench_gap_latency_cycles_21,13
anafi_xfb,bench_gap_latency_cycles_22,13
anafi_xfb,bench_gap_vertex_cycles_18,4.002
anafi_xfb,bench_gap_vertex_cycles_20,3.995
anafi_xfb,bench_gap_vertex_cycles_22,4
anafi_xfb,bench_gap_vertex_cycles_24,4
anafi_xfb,bench_gap_vertex_cycles_26,3.995
anafi_xfb,bench_gap_vertex_cycles_28,3.995
anafi_xfb,bench_line_close_lines_per_vertex,2.875
anafi_xfb,bench_line_cycles,2
anafi_xfb,bench_overlap_stale_dwords,0
anafi_xfb,bench_overlap_stream_draw_cycles,16
anafi_xfb,bench_overlap_two_binds_stale_dwords,0
anafi_xfb,bench_stall_drain_cycles,1.15
anafi_xfb,bench_stall_line_cycles,1.995
anafi_xfb,bench_stall_line_cycles_before,2
anafi_xfb,bench_stall_recovery_cycles,33
anafi_xfb,bench_vis_ahead_ready_beats,8
anafi_xfb,bench_vis_ahead_stalled_beats,10
anafi_xfb,bench_vis_alone_beat_cycles_1,1
anafi_xfb,bench_vis_alone_beat_cycles_2,1
anafi_xfb,bench_vis_alone_beat_cycles_3,1
anafi_xfb,bench_vis_alone_beat_cycles_4,1
anafi_xfb,bench_vis_four_capture_run,0
anafi_xfb,bench_vis_four_line_cycles,2
anafi_xfb,bench_vis_four_share,0.5
anafi_xfb,bench_vis_gap_line_cycles_18,1.774
anafi_xfb,bench_vis_gap_line_cycles_20,1.846
anafi_xfb,bench_vis_gap_line_cycles_22,1.999
anafi_xfb,bench_vis_gap_line_cycles_22_chunk_23,1.997
anafi_xfb,bench_vis_gap_line_cycles_22_chunk_27,2.004
anafi_xfb,bench_vis_gap_line_cycles_22_chunk_29,1.999
anafi_xfb,bench_vis_gap_line_cycles_22_chunk_31,2.002
anafi_xfb,bench_vis_gap_line_cycles_28,1.866
anafi_xfb,bench_vis_gap_share,0.436
anafi_xfb,bench_vis_gap_slots_line_cycles_10,1.599
anafi_xfb,bench_vis_gap_slots_line_cycles_11,1.544
anafi_xfb,bench_vis_gap_slots_line_cycles_14,1.519
anafi_xfb,bench_vis_gap_slots_line_cycles_9,1.776
anafi_xfb,bench_vis_gap_vertex_cycles,5.497
anafi_xfb,bench_vis_gap_vertex_cycles_18,3.992
anafi_xfb,bench_vis_gap_vertex_cycles_20,4.619
anafi_xfb,bench_vis_gap_vertex_cycles_22,5.497
anafi_xfb,bench_vis_gap_vertex_cycles_28,4.668
anafi_xfb,bench_vis_line_cycles,2
anafi_xfb,bench_vis_one_line_cycles,2
anafi_xfb,bench_vis_one_share,0.5
anafi_xfb,bench_vis_share,0.5
anafi_xfb,bench_vis_stall_ahead_beats,7
anafi_xfb,bench_vis_stall_drain_cycles,1.85
anafi_xfb,bench_vis_stall_line_cycles,1.999
anafi_xfb,bench_vis_stall_line_cycles_before,1.997
anafi_xfb,bench_vis_stall_recovery_cycles,10
anafi_xfb,bench_vis_three_capture_share,0.599
anafi_xfb,bench_zero_draw_cycles,8
anafi_xfb,cell_area_um2,14343.6
anafi_xfb,core_area_um2,37652.1
anafi_xfb,die_area_um2,38500.3
anafi_xfb,excepted_endpoints,4
anafi_xfb,exceptions,6
anafi_xfb,hold_slack_ns,0.005034
anafi_xfb,max_delays_ns,10.9375
anafi_xfb,period_ns,0.9375
anafi_xfb,power_mw,121.945
anafi_xfb,setup_slack_ns,0.006377
anafi_xfb,synth_cells,68093
anafi_xfb,timed_endpoints,88640
anafi_xfb,wire_length_um,859938
anafi_xfb_eco,bench_barrier_clip_short_bursts,7
anafi_xfb_eco,bench_bind_beats_stale_dwords,0
anafi_xfb_eco,bench_bind_draw_first_write_cycles,16
anafi_xfb_eco,bench_bind_draw_settled_first_write_cycles,16
anafi_xfb_eco,bench_displaced_waiting_lines,124
anafi_xfb_eco,bench_draw_bubble_cycles,0
anafi_xfb_eco,bench_draw_cycles_one_vertex,7.75
anafi_xfb_eco,bench_gap_latency_cycles_19,13
anafi_xfb_eco,bench_gap_latency_cycles_20,13
anafi_xfb_eco,bench_gap_latency_cycles_21,13
anafi_xfb_eco,bench_gap_latency_cycles_22,13
anafi_xfb_eco,bench_gap_vertex_cycles_18,4.002
anafi_xfb_eco,bench_gap_vertex_cycles_20,3.995
anafi_xfb_eco,bench_gap_vertex_cycles_22,4
anafi_xfb_eco,bench_gap_vertex_cycles_24,4
anafi_xfb_eco,bench_gap_vertex_cycles_26,3.995
anafi_xfb_eco,bench_gap_vertex_cycles_28,3.995
anafi_xfb_eco,bench_line_close_lines_per_vertex,2.875
anafi_xfb_eco,bench_line_cycles,2
anafi_xfb_eco,bench_overlap_stale_dwords,0
anafi_xfb_eco,bench_overlap_stream_draw_cycles,16
anafi_xfb_eco,bench_overlap_two_binds_stale_dwords,0
anafi_xfb_eco,bench_stall_drain_cycles,1.15
anafi_xfb_eco,bench_stall_line_cycles,1.995
anafi_xfb_eco,bench_stall_line_cycles_before,2
anafi_xfb_eco,bench_stall_recovery_cycles,33
anafi_xfb_eco,bench_vis_ahead_ready_beats,8
anafi_xfb_eco,bench_vis_ahead_stalled_beats,10
anafi_xfb_eco,bench_vis_alone_beat_cycles_1,1
anafi_xfb_eco,bench_vis_alone_beat_cycles_2,1
anafi_xfb_eco,bench_vis_alone_beat_cycles_3,1
anafi_xfb_eco,bench_vis_alone_beat_cycles_4,1
anafi_xfb_eco,bench_vis_four_capture_run,0
anafi_xfb_eco,bench_vis_four_line_cycles,2
anafi_xfb_eco,bench_vis_four_share,0.5
anafi_xfb_eco,bench_vis_gap_line_cycles_18,1.774
anafi_xfb_eco,bench_vis_gap_line_cycles_20,1.846
anafi_xfb_eco,bench_vis_gap_line_cycles_22,1.999
anafi_xfb_eco,bench_vis_gap_line_cycles_22_chunk_23,1.997
anafi_xfb_eco,bench_vis_gap_line_cycles_22_chunk_27,2.004
anafi_xfb_eco,bench_vis_gap_line_cycles_22_chunk_29,1.999
anafi_xfb_eco,bench_vis_gap_line_cycles_22_chunk_31,2.002
anafi_xfb_eco,bench_vis_gap_line_cycles_28,1.866
anafi_xfb_eco,bench_vis_gap_share,0.436
anafi_xfb_eco,bench_vis_gap_slots_line_cycles_10,1.599
anafi_xfb_eco,bench_vis_gap_slots_line_cycles_11,1.544
anafi_xfb_eco,bench_vis_gap_slots_line_cycles_14,1.519
anafi_xfb_eco,bench_vis_gap_slots_line_cycles_9,1.776
anafi_xfb_eco,bench_vis_gap_vertex_cycles,5.497
anafi_xfb_eco,bench_vis_gap_vertex_cycles_18,3.992
anafi_xfb_eco,bench_vis_gap_vertex_cycles_20,4.619
anafi_xfb_eco,bench_vis_gap_vertex_cycles_22,5.497
anafi_xfb_eco,bench_vis_gap_vertex_cycles_28,4.668
anafi_xfb_eco,bench_vis_line_cycles,2
anafi_xfb_eco,bench_vis_one_line_cycles,2
anafi_xfb_eco,bench_vis_one_share,0.5
anafi_xfb_eco,bench_vis_share,0.5
anafi_xfb_eco,bench_vis_stall_ahead_beats,7
anafi_xfb_eco,bench_vis_stall_drain_cycles,1.85
anafi_xfb_eco,bench_vis_stall_line_cycles,1.999
anafi_xfb_eco,bench_vis_stall_line_cycles_before,1.997
anafi_xfb_eco,bench_vis_stall_recovery_cycles,10
anafi_xfb_eco,bench_vis_three_capture_share,0.599
anafi_xfb_eco,bench_zero_draw_cycles,8
anafi_xfb_eco,cell_area_um2,14559.7
anafi_xfb_eco,core_area_um2,37652.1
anafi_xfb_eco,die_area_um2,38500.3
anafi_xfb_eco,eco_changed_pct,2.29142
anafi_xfb_eco,excepted_endpoints,4
anafi_xfb_eco,exceptions,6
anafi_xfb_eco,hold_slack_ns,0.00502
anafi_xfb_eco,max_delays_ns,10.9375
anafi_xfb_eco,period_ns,0.9375
anafi_xfb_eco,power_mw,122.139
anafi_xfb_eco,setup_slack_ns,0.005839
anafi_xfb_eco,synth_cells,69588
anafi_xfb_eco,timed_endpoints,89262
anafi_xfb_eco,wire_length_um,902965
