name,figure,value
wab_bank,bench_backpressure_drain_rate_pct,59
wab_bank,bench_backpressure_write_rate_pct,64
wab_bank,bench_bank0_reads_lookup_rate_pct,88
wab_bank,bench_bank0_reads_write_rate_pct,66
wab_bank,bench_bank_full_lines,262
wab_bank,bench_big_epochs_lowest_peak,280
wab_bank,bench_capacity_first_full_set,274
wab_bank,bench_capacity_lines,316
wab_bank,bench_capacity_longest_ready_low,0
wab_bank,bench_cycles,2784
wab_bank,bench_drain_rate_pct,98
wab_bank,bench_durable_lag_max,3
wab_bank,bench_epoch_full_lines,37
wab_bank,bench_epoch_probe_drops,66
wab_bank,bench_epochs_accepted_media_stalled,37
wab_bank,bench_hash_fill_longest_ready_low,1
wab_bank,bench_hit_reads_drain_cycles,252
wab_bank,bench_lookup_latency_max,7
wab_bank,bench_lookup_rate_pct,99
wab_bank,bench_one_record_epochs_drain_pct,100
wab_bank,bench_queued_line_reads_cycles,1644
wab_bank,bench_ring_limit_bank1_records_0,256
wab_bank,bench_ring_limit_bank1_records_1,256
wab_bank,bench_same_cycle_write_read,134
wab_bank,bench_seed_open_applied,6
wab_bank,bench_seed_open_packets,8
wab_bank,bench_write_rate_pct,100
wab_bank,cell_area_um2,5084.18
wab_bank,core_area_um2,24020.7
wab_bank,die_area_um2,24736.7
wab_bank,excepted_endpoints,0
wab_bank,exceptions,2
wab_bank,hold_slack_ns,0.004384
wab_bank,period_ns,0.909
wab_bank,power_mw,44.6658
wab_bank,setup_slack_ns,0.006809
wab_bank,synth_cells,21415
wab_bank,timed_endpoints,39184
wab_bank,wire_length_um,244827
wab_seq,bench_backpressure_drain_rate_pct,59
wab_seq,bench_backpressure_write_rate_pct,64
wab_seq,bench_bank0_reads_lookup_rate_pct,88
wab_seq,bench_bank0_reads_write_rate_pct,66
wab_seq,bench_bank_full_lines,262
wab_seq,bench_big_epochs_lowest_peak,280
wab_seq,bench_capacity_first_full_set,274
wab_seq,bench_capacity_lines,316
wab_seq,bench_capacity_longest_ready_low,0
wab_seq,bench_cycles,2784
wab_seq,bench_drain_rate_pct,98
wab_seq,bench_durable_lag_max,3
wab_seq,bench_epoch_full_lines,37
wab_seq,bench_epoch_probe_drops,66
wab_seq,bench_epochs_accepted_media_stalled,37
wab_seq,bench_hash_fill_longest_ready_low,1
wab_seq,bench_hit_reads_drain_cycles,252
wab_seq,bench_lookup_latency_max,7
wab_seq,bench_lookup_rate_pct,99
wab_seq,bench_one_record_epochs_drain_pct,100
wab_seq,bench_queued_line_reads_cycles,1644
wab_seq,bench_ring_limit_bank1_records_0,256
wab_seq,bench_ring_limit_bank1_records_1,256
wab_seq,bench_same_cycle_write_read,134
wab_seq,bench_seed_open_applied,6
wab_seq,bench_seed_open_packets,8
wab_seq,bench_write_rate_pct,100
wab_seq,cell_area_um2,5208.18
wab_seq,core_area_um2,10922.1
wab_seq,die_area_um2,11379
wab_seq,excepted_endpoints,0
wab_seq,exceptions,2
wab_seq,hold_slack_ns,0.003017
wab_seq,period_ns,0.909
wab_seq,power_mw,23.6449
wab_seq,setup_slack_ns,0.002411
wab_seq,synth_cells,21270
wab_seq,timed_endpoints,40744
wab_seq,wire_length_um,218694
wab_top,bench_backpressure_drain_rate_pct,59
wab_top,bench_backpressure_write_rate_pct,64
wab_top,bench_bank0_reads_lookup_rate_pct,88
wab_top,bench_bank0_reads_write_rate_pct,66
wab_top,bench_bank_full_lines,262
wab_top,bench_big_epochs_lowest_peak,280
wab_top,bench_capacity_first_full_set,274
wab_top,bench_capacity_lines,316
wab_top,bench_capacity_longest_ready_low,0
wab_top,bench_cycles,2784
wab_top,bench_drain_rate_pct,98
wab_top,bench_durable_lag_max,3
wab_top,bench_epoch_full_lines,37
wab_top,bench_epoch_probe_drops,66
wab_top,bench_epochs_accepted_media_stalled,37
wab_top,bench_hash_fill_longest_ready_low,1
wab_top,bench_hit_reads_drain_cycles,252
wab_top,bench_hits_drain_rate_pct,99
wab_top,bench_hits_lookup_rate_pct,98
wab_top,bench_hits_write_rate_pct,99
wab_top,bench_lookup_latency_max,7
wab_top,bench_lookup_rate_pct,99
wab_top,bench_newest_drain_rate_pct,98
wab_top,bench_newest_lookup_rate_pct,99
wab_top,bench_newest_write_rate_pct,99
wab_top,bench_one_record_epochs_drain_pct,100
wab_top,bench_queued_line_reads_cycles,1644
wab_top,bench_read_hold_longest,3
wab_top,bench_ring_limit_bank1_records_0,256
wab_top,bench_ring_limit_bank1_records_1,256
wab_top,bench_same_cycle_write_read,134
wab_top,bench_seed_open_applied,6
wab_top,bench_seed_open_packets,8
wab_top,bench_write_rate_pct,100
wab_top,cell_area_um2,2455.69
wab_top,core_area_um2,182995
wab_top,die_area_um2,184994
wab_top,excepted_endpoints,14
wab_top,exceptions,6
wab_top,hold_slack_ns,0.004953
wab_top,max_delays_ns,1.34899
wab_top,period_ns,0.909
wab_top,power_mw,224.992
wab_top,setup_slack_ns,0.066816
wab_top,synth_cells,4766
wab_top,timed_endpoints,15083
wab_top,wire_length_um,1.29812e+06
wab_top_eco,bench_backpressure_drain_rate_pct,59
wab_top_eco,bench_backpressure_write_rate_pct,64
wab_top_eco,bench_bank0_reads_lookup_rate_pct,88
wab_top_eco,bench_bank0_reads_write_rate_pct,66
wab_top_eco,bench_bank_full_lines,262
wab_top_eco,bench_big_epochs_lowest_peak,280
wab_top_eco,bench_capacity_first_full_set,274
wab_top_eco,bench_capacity_lines,316
wab_top_eco,bench_capacity_longest_ready_low,0
wab_top_eco,bench_cycles,2784
wab_top_eco,bench_drain_rate_pct,98
wab_top_eco,bench_durable_lag_max,3
wab_top_eco,bench_epoch_full_lines,37
wab_top_eco,bench_epoch_probe_drops,66
wab_top_eco,bench_epochs_accepted_media_stalled,37
wab_top_eco,bench_hash_fill_longest_ready_low,1
wab_top_eco,bench_hit_reads_drain_cycles,252
wab_top_eco,bench_hits_drain_rate_pct,99
wab_top_eco,bench_hits_lookup_rate_pct,98
wab_top_eco,bench_hits_write_rate_pct,99
wab_top_eco,bench_lookup_latency_max,7
wab_top_eco,bench_lookup_rate_pct,99
wab_top_eco,bench_newest_drain_rate_pct,98
wab_top_eco,bench_newest_lookup_rate_pct,99
wab_top_eco,bench_newest_write_rate_pct,99
wab_top_eco,bench_one_record_epochs_drain_pct,100
wab_top_eco,bench_queued_line_reads_cycles,1644
wab_top_eco,bench_read_hold_longest,3
wab_top_eco,bench_ring_limit_bank1_records_0,256
wab_top_eco,bench_ring_limit_bank1_records_1,256
wab_top_eco,bench_same_cycle_write_read,134
wab_top_eco,bench_seed_open_applied,6
wab_top_eco,bench_seed_open_packets,8
wab_top_eco,bench_write_rate_pct,100
wab_top_eco,cell_area_um2,2458.32
wab_top_eco,core_area_um2,182995
wab_top_eco,die_area_um2,184994
wab_top_eco,excepted_endpoints,14
wab_top_eco,exceptions,6
wab_top_eco,hold_slack_ns,0.004952
wab_top_eco,max_delays_ns,1.34899
wab_top_eco,period_ns,0.909
wab_top_eco,power_mw,225.755
wab_top_eco,setup_slack_ns,0.066796
wab_top_eco,synth_cells,4766
wab_top_eco,timed_endpoints,15083
wab_top_eco,wire_length_um,1.33452e+06
wab_top_eco_error_mask,bench_backpressure_drain_rate_pct,59
wab_top_eco_error_mask,bench_backpressure_write_rate_pct,64
wab_top_eco_error_mask,bench_bank0_reads_lookup_rate_pct,88
wab_top_eco_error_mask,bench_bank0_reads_write_rate_pct,66
wab_top_eco_error_mask,bench_bank_full_lines,262
wab_top_eco_error_mask,bench_big_epochs_lowest_peak,280
wab_top_eco_error_mask,bench_capacity_first_full_set,274
wab_top_eco_error_mask,bench_capacity_lines,316
wab_top_eco_error_mask,bench_capacity_longest_ready_low,0
wab_top_eco_error_mask,bench_cycles,2784
wab_top_eco_error_mask,bench_drain_rate_pct,98
wab_top_eco_error_mask,bench_durable_lag_max,3
wab_top_eco_error_mask,bench_epoch_full_lines,37
wab_top_eco_error_mask,bench_epoch_probe_drops,66
wab_top_eco_error_mask,bench_epochs_accepted_media_stalled,37
wab_top_eco_error_mask,bench_hash_fill_longest_ready_low,1
wab_top_eco_error_mask,bench_hit_reads_drain_cycles,252
wab_top_eco_error_mask,bench_hits_drain_rate_pct,99
wab_top_eco_error_mask,bench_hits_lookup_rate_pct,98
wab_top_eco_error_mask,bench_hits_write_rate_pct,99
wab_top_eco_error_mask,bench_lookup_latency_max,7
wab_top_eco_error_mask,bench_lookup_rate_pct,99
wab_top_eco_error_mask,bench_mask_first_after_reset,2
wab_top_eco_error_mask,bench_mask_masked_events,60
wab_top_eco_error_mask,bench_mask_offences_after,52
wab_top_eco_error_mask,bench_mask_offences_before,26
wab_top_eco_error_mask,bench_mask_packets,68
wab_top_eco_error_mask,bench_newest_drain_rate_pct,98
wab_top_eco_error_mask,bench_newest_lookup_rate_pct,99
wab_top_eco_error_mask,bench_newest_write_rate_pct,99
wab_top_eco_error_mask,bench_one_record_epochs_drain_pct,100
wab_top_eco_error_mask,bench_queued_line_reads_cycles,1644
wab_top_eco_error_mask,bench_read_hold_longest,3
wab_top_eco_error_mask,bench_ring_limit_bank1_records_0,256
wab_top_eco_error_mask,bench_ring_limit_bank1_records_1,256
wab_top_eco_error_mask,bench_same_cycle_write_read,134
wab_top_eco_error_mask,bench_seed_open_applied,6
wab_top_eco_error_mask,bench_seed_open_packets,8
wab_top_eco_error_mask,bench_write_rate_pct,100
wab_top_eco_error_mask,cell_area_um2,2458.32
wab_top_eco_error_mask,core_area_um2,182995
wab_top_eco_error_mask,die_area_um2,184994
wab_top_eco_error_mask,excepted_endpoints,14
wab_top_eco_error_mask,exceptions,6
wab_top_eco_error_mask,hold_slack_ns,0.004952
wab_top_eco_error_mask,max_delays_ns,1.34901
wab_top_eco_error_mask,period_ns,0.909
wab_top_eco_error_mask,power_mw,225.768
wab_top_eco_error_mask,setup_slack_ns,0.066635
wab_top_eco_error_mask,synth_cells,4790
wab_top_eco_error_mask,timed_endpoints,15091
wab_top_eco_error_mask,wire_length_um,1.33495e+06
wab_top_error_mask,bench_backpressure_drain_rate_pct,59
wab_top_error_mask,bench_backpressure_write_rate_pct,64
wab_top_error_mask,bench_bank0_reads_lookup_rate_pct,88
wab_top_error_mask,bench_bank0_reads_write_rate_pct,66
wab_top_error_mask,bench_bank_full_lines,262
wab_top_error_mask,bench_big_epochs_lowest_peak,280
wab_top_error_mask,bench_capacity_first_full_set,274
wab_top_error_mask,bench_capacity_lines,316
wab_top_error_mask,bench_capacity_longest_ready_low,0
wab_top_error_mask,bench_cycles,2784
wab_top_error_mask,bench_drain_rate_pct,98
wab_top_error_mask,bench_durable_lag_max,3
wab_top_error_mask,bench_epoch_full_lines,37
wab_top_error_mask,bench_epoch_probe_drops,66
wab_top_error_mask,bench_epochs_accepted_media_stalled,37
wab_top_error_mask,bench_hash_fill_longest_ready_low,1
wab_top_error_mask,bench_hit_reads_drain_cycles,252
wab_top_error_mask,bench_hits_drain_rate_pct,99
wab_top_error_mask,bench_hits_lookup_rate_pct,98
wab_top_error_mask,bench_hits_write_rate_pct,99
wab_top_error_mask,bench_lookup_latency_max,7
wab_top_error_mask,bench_lookup_rate_pct,99
wab_top_error_mask,bench_mask_first_after_reset,2
wab_top_error_mask,bench_mask_masked_events,60
wab_top_error_mask,bench_mask_offences_after,52
wab_top_error_mask,bench_mask_offences_before,26
wab_top_error_mask,bench_mask_packets,68
wab_top_error_mask,bench_newest_drain_rate_pct,98
wab_top_error_mask,bench_newest_lookup_rate_pct,99
wab_top_error_mask,bench_newest_write_rate_pct,99
wab_top_error_mask,bench_one_record_epochs_drain_pct,100
wab_top_error_mask,bench_queued_line_reads_cycles,1644
wab_top_error_mask,bench_read_hold_longest,3
wab_top_error_mask,bench_ring_limit_bank1_records_0,256
wab_top_error_mask,bench_ring_limit_bank1_records_1,256
wab_top_error_mask,bench_same_cycle_write_read,134
wab_top_error_mask,bench_seed_open_applied,6
wab_top_error_mask,bench_seed_open_packets,8
wab_top_error_mask,bench_write_rate_pct,100
wab_top_error_mask,cell_area_um2,2455.69
wab_top_error_mask,core_area_um2,182995
wab_top_error_mask,die_area_um2,184994
wab_top_error_mask,excepted_endpoints,14
wab_top_error_mask,exceptions,6
wab_top_error_mask,hold_slack_ns,0.004953
wab_top_error_mask,max_delays_ns,1.34901
wab_top_error_mask,period_ns,0.909
wab_top_error_mask,power_mw,225.005
wab_top_error_mask,setup_slack_ns,0.066656
wab_top_error_mask,synth_cells,4790
wab_top_error_mask,timed_endpoints,15091
wab_top_error_mask,wire_length_um,1.29855e+06
