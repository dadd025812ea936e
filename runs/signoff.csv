name,figure,value
fsa_bank,bench_eg_latency_cycles,20
fsa_bank,bench_egress_beats_per_kcycle,957
fsa_bank,bench_egress_frames_per_kcycle,169
fsa_bank,bench_empty_skip_count_read_after_timeout_12,11
fsa_bank,bench_empty_skip_count_read_after_timeout_4,23
fsa_bank,bench_empty_skip_count_read_after_timeout_8,42
fsa_bank,bench_empty_skip_event_after_timeout_12,10
fsa_bank,bench_empty_skip_event_after_timeout_4,16
fsa_bank,bench_empty_skip_event_after_timeout_8,40
fsa_bank,bench_intake_stall_frames_lost,0
fsa_bank,bench_restart_burst_drops,112
fsa_bank,bench_restart_burst_egress_pause,17
fsa_bank,bench_restart_burst_frames_lost,0
fsa_bank,bench_restart_burst_pair_drops,126
fsa_bank,bench_restart_burst_pair_egress_pause,11
fsa_bank,bench_restart_burst_pair_frames_lost,0
fsa_bank,bench_restart_queue_probes_dropped,0
fsa_bank,cell_area_um2,5725.58
fsa_bank,core_area_um2,15069.9
fsa_bank,die_area_um2,20963
fsa_bank,excepted_endpoints,0
fsa_bank,exceptions,1
fsa_bank,hold_slack_ns,0.011049
fsa_bank,period_ns,0.941
fsa_bank,power_mw,41.5497
fsa_bank,setup_slack_ns,0.0082
fsa_bank,synth_cells,22463
fsa_bank,timed_endpoints,38532
fsa_bank,wire_length_um,279359
fsa_bank-b0,bench_eg_latency_cycles,20
fsa_bank-b0,bench_egress_beats_per_kcycle,957
fsa_bank-b0,bench_egress_frames_per_kcycle,169
fsa_bank-b0,bench_empty_skip_count_read_after_timeout_12,11
fsa_bank-b0,bench_empty_skip_count_read_after_timeout_4,23
fsa_bank-b0,bench_empty_skip_count_read_after_timeout_8,42
fsa_bank-b0,bench_empty_skip_event_after_timeout_12,10
fsa_bank-b0,bench_empty_skip_event_after_timeout_4,16
fsa_bank-b0,bench_empty_skip_event_after_timeout_8,40
fsa_bank-b0,bench_intake_stall_frames_lost,0
fsa_bank-b0,bench_restart_burst_drops,112
fsa_bank-b0,bench_restart_burst_egress_pause,17
fsa_bank-b0,bench_restart_burst_frames_lost,0
fsa_bank-b0,bench_restart_burst_pair_drops,126
fsa_bank-b0,bench_restart_burst_pair_egress_pause,11
fsa_bank-b0,bench_restart_burst_pair_frames_lost,0
fsa_bank-b0,bench_restart_queue_probes_dropped,0
fsa_bank-b0,cell_area_um2,5725.58
fsa_bank-b0,core_area_um2,15069.9
fsa_bank-b0,die_area_um2,20963
fsa_bank-b0,excepted_endpoints,0
fsa_bank-b0,exceptions,1
fsa_bank-b0,hold_slack_ns,0.006049
fsa_bank-b0,period_ns,0.941
fsa_bank-b0,power_mw,41.5497
fsa_bank-b0,setup_slack_ns,0.0082
fsa_bank-b0,synth_cells,22463
fsa_bank-b0,timed_endpoints,38532
fsa_bank-b0,wire_length_um,279359
fsa_reorder,bench_eg_latency_cycles,20
fsa_reorder,bench_egress_beats_per_kcycle,957
fsa_reorder,bench_egress_frames_per_kcycle,169
fsa_reorder,bench_empty_skip_count_read_after_timeout_12,11
fsa_reorder,bench_empty_skip_count_read_after_timeout_4,23
fsa_reorder,bench_empty_skip_count_read_after_timeout_8,42
fsa_reorder,bench_empty_skip_event_after_timeout_12,10
fsa_reorder,bench_empty_skip_event_after_timeout_4,16
fsa_reorder,bench_empty_skip_event_after_timeout_8,40
fsa_reorder,bench_intake_stall_frames_lost,0
fsa_reorder,bench_restart_burst_drops,112
fsa_reorder,bench_restart_burst_egress_pause,17
fsa_reorder,bench_restart_burst_frames_lost,0
fsa_reorder,bench_restart_burst_pair_drops,126
fsa_reorder,bench_restart_burst_pair_egress_pause,11
fsa_reorder,bench_restart_burst_pair_frames_lost,0
fsa_reorder,bench_restart_queue_probes_dropped,0
fsa_reorder,cell_area_um2,6647.26
fsa_reorder,core_area_um2,9848.27
fsa_reorder,die_area_um2,10937.9
fsa_reorder,hold_slack_ns,0.011343
fsa_reorder,period_ns,0.941
fsa_reorder,power_mw,22.3643
fsa_reorder,setup_slack_ns,0.004646
fsa_reorder,synth_cells,32583
fsa_reorder,wire_length_um,317462
fsa_reorder-b0,bench_eg_latency_cycles,20
fsa_reorder-b0,bench_egress_beats_per_kcycle,957
fsa_reorder-b0,bench_egress_frames_per_kcycle,169
fsa_reorder-b0,bench_empty_skip_count_read_after_timeout_12,11
fsa_reorder-b0,bench_empty_skip_count_read_after_timeout_4,23
fsa_reorder-b0,bench_empty_skip_count_read_after_timeout_8,42
fsa_reorder-b0,bench_empty_skip_event_after_timeout_12,10
fsa_reorder-b0,bench_empty_skip_event_after_timeout_4,16
fsa_reorder-b0,bench_empty_skip_event_after_timeout_8,40
fsa_reorder-b0,bench_intake_stall_frames_lost,0
fsa_reorder-b0,bench_restart_burst_drops,112
fsa_reorder-b0,bench_restart_burst_egress_pause,17
fsa_reorder-b0,bench_restart_burst_frames_lost,0
fsa_reorder-b0,bench_restart_burst_pair_drops,126
fsa_reorder-b0,bench_restart_burst_pair_egress_pause,11
fsa_reorder-b0,bench_restart_burst_pair_frames_lost,0
fsa_reorder-b0,bench_restart_queue_probes_dropped,0
fsa_reorder-b0,cell_area_um2,6647.26
fsa_reorder-b0,core_area_um2,9848.27
fsa_reorder-b0,die_area_um2,10937.9
fsa_reorder-b0,hold_slack_ns,0.006343
fsa_reorder-b0,period_ns,0.941
fsa_reorder-b0,power_mw,22.3643
fsa_reorder-b0,setup_slack_ns,0.004646
fsa_reorder-b0,synth_cells,32583
fsa_reorder-b0,wire_length_um,317462
fsa_top,bench_eg_latency_cycles,20
fsa_top,bench_egress_beats_per_kcycle,957
fsa_top,bench_egress_frames_per_kcycle,169
fsa_top,bench_empty_skip_count_read_after_timeout_12,11
fsa_top,bench_empty_skip_count_read_after_timeout_4,23
fsa_top,bench_empty_skip_count_read_after_timeout_8,42
fsa_top,bench_empty_skip_event_after_timeout_12,10
fsa_top,bench_empty_skip_event_after_timeout_4,16
fsa_top,bench_empty_skip_event_after_timeout_8,40
fsa_top,bench_intake_stall_frames_lost,0
fsa_top,bench_restart_burst_drops,112
fsa_top,bench_restart_burst_egress_pause,17
fsa_top,bench_restart_burst_frames_lost,0
fsa_top,bench_restart_burst_pair_drops,126
fsa_top,bench_restart_burst_pair_egress_pause,11
fsa_top,bench_restart_burst_pair_frames_lost,0
fsa_top,bench_restart_queue_probes_dropped,0
fsa_top,cell_area_um2,7330.11
fsa_top,core_area_um2,130506
fsa_top,die_area_um2,133669
fsa_top,excepted_endpoints,20
fsa_top,exceptions,5
fsa_top,hold_slack_ns,0.005051
fsa_top,max_delays_ns,0.941
fsa_top,period_ns,0.941
fsa_top,power_mw,212.168
fsa_top,setup_slack_ns,0.047079
fsa_top,synth_cells,24521
fsa_top,timed_endpoints,44154
fsa_top,wire_length_um,620856
fsa_top-b0,bench_eg_latency_cycles,20
fsa_top-b0,bench_egress_beats_per_kcycle,957
fsa_top-b0,bench_egress_frames_per_kcycle,169
fsa_top-b0,bench_empty_skip_count_read_after_timeout_12,11
fsa_top-b0,bench_empty_skip_count_read_after_timeout_4,23
fsa_top-b0,bench_empty_skip_count_read_after_timeout_8,42
fsa_top-b0,bench_empty_skip_event_after_timeout_12,10
fsa_top-b0,bench_empty_skip_event_after_timeout_4,16
fsa_top-b0,bench_empty_skip_event_after_timeout_8,40
fsa_top-b0,bench_intake_stall_frames_lost,0
fsa_top-b0,bench_restart_burst_drops,112
fsa_top-b0,bench_restart_burst_egress_pause,17
fsa_top-b0,bench_restart_burst_frames_lost,0
fsa_top-b0,bench_restart_burst_pair_drops,126
fsa_top-b0,bench_restart_burst_pair_egress_pause,11
fsa_top-b0,bench_restart_burst_pair_frames_lost,0
fsa_top-b0,bench_restart_queue_probes_dropped,0
fsa_top-b0,cell_area_um2,7502.68
fsa_top-b0,core_area_um2,130506
fsa_top-b0,die_area_um2,133669
fsa_top-b0,excepted_endpoints,20
fsa_top-b0,exceptions,5
fsa_top-b0,hold_slack_ns,0.006421
fsa_top-b0,max_delays_ns,0.941
fsa_top-b0,period_ns,0.941
fsa_top-b0,power_mw,212.247
fsa_top-b0,setup_slack_ns,0.026303
fsa_top-b0,synth_cells,24486
fsa_top-b0,timed_endpoints,44154
fsa_top-b0,wire_length_um,643205
