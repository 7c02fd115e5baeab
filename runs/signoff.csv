name,figure,value
l2c,bench_bank_words_per_cycle,8
l2c,bench_clean_write_beside_reads_per_cycle,0.4981
l2c,bench_clean_write_stream_words_per_cycle,3.9555
l2c,bench_clean_write_words_per_cycle,4
l2c,bench_contended_dma_beat_gap_cycles,3
l2c,bench_contended_hit_latency_cycles,8
l2c,bench_dirty_write_words_per_cycle,8
l2c,bench_evicting_miss_lines_per_cycle,0.1333
l2c,bench_evicting_miss_lines_per_cycle_latency_12,0.087
l2c,bench_hit_latency_cycles,6
l2c,bench_miss_lines_per_cycle,0.1818
l2c,bench_miss_lines_per_cycle_latency_12,0.087
l2c,bench_miss_window_cycles,2464
l2c,bench_miss_window_cycles_latency_12,5152
l2c,bench_preload_lines_per_cycle,0.3333
l2c,bench_ram_hit_latency_cycles,4
l2c,bench_shared_dirty_write_words_per_cycle,4
l2c,bench_shared_group_words_per_cycle,4
l2c,bench_shared_line_words_per_cycle,4
l2c,bench_worst_wait_cycles,13
l2c,bench_write_back_lines_per_cycle,0.3333
l2c,bench_writeback_lines_per_cycle,0.1333
l2c,bench_writeback_lines_per_cycle_latency_12,0.087
l2c,bench_writeback_window_cycles,3360
l2c,bench_writeback_window_cycles_latency_12,5152
l2c,cell_area_um2,647990
l2c,core_area_um2,7.54292e+06
l2c,die_area_um2,7.58728e+06
l2c,excepted_endpoints,4392
l2c,exceptions,16
l2c,hold_slack_ns,0.076707
l2c,max_delays_ns,62.8
l2c,period_ns,12.8
l2c,power_mw,132.067
l2c,setup_slack_ns,0.826804
l2c,synth_cells,39301
l2c,timed_endpoints,40740
l2c,wire_length_um,6.96649e+06
l2c_replay_age,bench_bank_words_per_cycle,8
l2c_replay_age,bench_clean_write_words_per_cycle,4
l2c_replay_age,bench_contended_dma_beat_gap_cycles,3
l2c_replay_age,bench_contended_hit_latency_cycles,8
l2c_replay_age,bench_dirty_write_words_per_cycle,8
l2c_replay_age,bench_evicting_miss_lines_per_cycle,0.1333
l2c_replay_age,bench_evicting_miss_lines_per_cycle_latency_12,0.087
l2c_replay_age,bench_hit_latency_cycles,6
l2c_replay_age,bench_miss_lines_per_cycle,0.1818
l2c_replay_age,bench_miss_lines_per_cycle_latency_12,0.087
l2c_replay_age,bench_miss_window_cycles,2464
l2c_replay_age,bench_miss_window_cycles_latency_12,5152
l2c_replay_age,bench_ram_hit_latency_cycles,4
l2c_replay_age,bench_worst_wait_cycles,12
l2c_replay_age,bench_writeback_lines_per_cycle,0.1333
l2c_replay_age,bench_writeback_lines_per_cycle_latency_12,0.087
l2c_replay_age,bench_writeback_window_cycles,3360
l2c_replay_age,bench_writeback_window_cycles_latency_12,5152
l2c_replay_age,cell_area_um2,649666
l2c_replay_age,core_area_um2,7.54292e+06
l2c_replay_age,die_area_um2,7.58728e+06
l2c_replay_age,excepted_endpoints,4330
l2c_replay_age,exceptions,16
l2c_replay_age,hold_slack_ns,0.093482
l2c_replay_age,max_delays_ns,62.8
l2c_replay_age,period_ns,12.8
l2c_replay_age,power_mw,133.289
l2c_replay_age,setup_slack_ns,0.450903
l2c_replay_age,synth_cells,37784
l2c_replay_age,timed_endpoints,40452
l2c_replay_age,wire_length_um,7.13248e+06
