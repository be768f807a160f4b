name,figure,value
dts_scoreboard,bench_beats_per_kcycle,3264
dts_scoreboard,bench_cycles,13386
dts_scoreboard,bench_line_to_aw_cycles,8
dts_scoreboard,bench_short_chunk_beats_per_kcycle,1878
dts_scoreboard,bench_stream_line_to_aw_cycles,8
dts_scoreboard,cell_area_um2,2511.23
dts_scoreboard,core_area_um2,8356.12
dts_scoreboard,die_area_um2,8815.21
dts_scoreboard,excepted_endpoints,0
dts_scoreboard,exceptions,2
dts_scoreboard,hold_slack_ns,0.005637
dts_scoreboard,period_ns,0.888
dts_scoreboard,power_mw,14.485
dts_scoreboard,scoreboard_aspect,1.96773
dts_scoreboard,setup_slack_ns,0.0003
dts_scoreboard,synth_cells,16744
dts_scoreboard,timed_endpoints,11362
dts_scoreboard,wire_length_um,125951
dts_slice,bench_beats_per_kcycle,3324
dts_slice,bench_cycles,13371
dts_slice,bench_line_to_aw_cycles,8
dts_slice,bench_short_chunk_beats_per_kcycle,1908
dts_slice,bench_stream_line_to_aw_cycles,8
dts_slice,cell_area_um2,6849.86
dts_slice,core_area_um2,17109.8
dts_slice,die_area_um2,17762.3
dts_slice,excepted_endpoints,0
dts_slice,exceptions,2
dts_slice,hold_slack_ns,0.005154
dts_slice,period_ns,0.888
dts_slice,power_mw,47.6815
dts_slice,setup_slack_ns,0.001241
dts_slice,slice_aspect,2.46186
dts_slice,synth_cells,32305
dts_slice,timed_endpoints,39168
dts_slice,wire_length_um,262715
dts_slice_rev_b,bench_ahead_aw_to_wlast_cycles,7
dts_slice_rev_b,bench_ahead_evict_aw_to_wlast_cycles,3
dts_slice_rev_b,bench_aw_to_wlast_cycles_max,28
dts_slice_rev_b,bench_aw_to_wlast_cycles_mean_x100,1173
dts_slice_rev_b,bench_beats_per_kcycle,3230
dts_slice_rev_b,bench_cycles,13537
dts_slice_rev_b,bench_evict_aw_to_wlast_cycles,4
dts_slice_rev_b,bench_line_to_aw_cycles,8
dts_slice_rev_b,bench_line_to_aw_cycles_max,415
dts_slice_rev_b,bench_line_to_aw_cycles_mean_x100,3070
dts_slice_rev_b,bench_line_to_wlast_cycles,12
dts_slice_rev_b,bench_short_chunk_beats_per_kcycle,1802
dts_slice_rev_b,bench_starved_aw_to_wlast_cycles,12
dts_slice_rev_b,bench_stream_line_to_aw_cycles,8
dts_slice_rev_b,bench_word_evict_aw_to_wlast_cycles,10
dts_slice_rev_b,cell_area_um2,6859.03
dts_slice_rev_b,core_area_um2,17109.8
dts_slice_rev_b,die_area_um2,17762.3
dts_slice_rev_b,eco_cells_touched,123
dts_slice_rev_b,excepted_endpoints,0
dts_slice_rev_b,exceptions,2
dts_slice_rev_b,hold_slack_ns,0.005154
dts_slice_rev_b,period_ns,0.888
dts_slice_rev_b,power_mw,47.6223
dts_slice_rev_b,setup_slack_ns,0.00131
dts_slice_rev_b,slice_aspect,2.46186
dts_slice_rev_b,synth_cells,32436
dts_slice_rev_b,timed_endpoints,39200
dts_slice_rev_b,wire_length_um,263696
osmanthus_dts,bench_beats_per_kcycle,3264
osmanthus_dts,bench_cycles,13386
osmanthus_dts,bench_line_to_aw_cycles,8
osmanthus_dts,bench_short_chunk_beats_per_kcycle,1878
osmanthus_dts,bench_stream_line_to_aw_cycles,8
osmanthus_dts,cell_area_um2,11934.6
osmanthus_dts,core_area_um2,142549
osmanthus_dts,die_area_um2,144230
osmanthus_dts,excepted_endpoints,1156
osmanthus_dts,exceptions,20
osmanthus_dts,hold_slack_ns,-0.008
osmanthus_dts,max_delays_ns,0.888
osmanthus_dts,period_ns,0.888
osmanthus_dts,power_mw,243.561
osmanthus_dts,setup_slack_ns,-0.087946
osmanthus_dts,synth_cells,54647
osmanthus_dts,timed_endpoints,60662
osmanthus_dts,top_aspect,1.6
osmanthus_dts,wire_length_um,927219
osmanthus_dts_rev_b,bench_ahead_aw_to_wlast_cycles,7
osmanthus_dts_rev_b,bench_ahead_evict_aw_to_wlast_cycles,3
osmanthus_dts_rev_b,bench_aw_to_wlast_cycles_max,27
osmanthus_dts_rev_b,bench_aw_to_wlast_cycles_mean_x100,1334
osmanthus_dts_rev_b,bench_beats_per_kcycle,3351
osmanthus_dts_rev_b,bench_cycles,13874
osmanthus_dts_rev_b,bench_evict_aw_to_wlast_cycles,4
osmanthus_dts_rev_b,bench_line_to_aw_cycles,8
osmanthus_dts_rev_b,bench_line_to_aw_cycles_max,435
osmanthus_dts_rev_b,bench_line_to_aw_cycles_mean_x100,2984
osmanthus_dts_rev_b,bench_line_to_wlast_cycles,12
osmanthus_dts_rev_b,bench_short_chunk_beats_per_kcycle,1620
osmanthus_dts_rev_b,bench_starved_aw_to_wlast_cycles,12
osmanthus_dts_rev_b,bench_stream_line_to_aw_cycles,8
osmanthus_dts_rev_b,bench_word_evict_aw_to_wlast_cycles,10
osmanthus_dts_rev_b,cell_area_um2,11934.6
osmanthus_dts_rev_b,core_area_um2,142549
osmanthus_dts_rev_b,die_area_um2,144230
osmanthus_dts_rev_b,eco_cells_touched,0
osmanthus_dts_rev_b,excepted_endpoints,1156
osmanthus_dts_rev_b,exceptions,20
osmanthus_dts_rev_b,hold_slack_ns,-0.007643
osmanthus_dts_rev_b,max_delays_ns,0.888
osmanthus_dts_rev_b,period_ns,0.888
osmanthus_dts_rev_b,power_mw,242.277
osmanthus_dts_rev_b,setup_slack_ns,-0.087946
osmanthus_dts_rev_b,synth_cells,54647
osmanthus_dts_rev_b,timed_endpoints,60662
osmanthus_dts_rev_b,top_aspect,1.6
osmanthus_dts_rev_b,wire_length_um,927219
