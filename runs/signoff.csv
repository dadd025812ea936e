name,figure,value
fsa_bank,bench_eg_latency_cycles,20
fsa_bank,bench_egress_beats_per_kcycle,957
fsa_bank,bench_egress_frames_per_kcycle,169
fsa_bank,bench_intake_stall_frames_lost,0
fsa_bank,cell_area_um2,5691.59
fsa_bank,core_area_um2,15069.9
fsa_bank,die_area_um2,20963
fsa_bank,excepted_endpoints,0
fsa_bank,exceptions,1
fsa_bank,hold_slack_ns,0.008922
fsa_bank,period_ns,0.941
fsa_bank,power_mw,41.5119
fsa_bank,setup_slack_ns,0.012339
fsa_bank,synth_cells,22463
fsa_bank,timed_endpoints,38532
fsa_bank,wire_length_um,279613
fsa_bank-b0,bench_eg_latency_cycles,20
fsa_bank-b0,bench_egress_beats_per_kcycle,957
fsa_bank-b0,bench_egress_frames_per_kcycle,169
fsa_bank-b0,bench_intake_stall_frames_lost,0
fsa_bank-b0,cell_area_um2,5691.59
fsa_bank-b0,core_area_um2,15069.9
fsa_bank-b0,die_area_um2,20963
fsa_bank-b0,excepted_endpoints,0
fsa_bank-b0,exceptions,1
fsa_bank-b0,hold_slack_ns,0.003922
fsa_bank-b0,period_ns,0.941
fsa_bank-b0,power_mw,41.5119
fsa_bank-b0,setup_slack_ns,0.012339
fsa_bank-b0,synth_cells,22463
fsa_bank-b0,timed_endpoints,38532
fsa_bank-b0,wire_length_um,279613
fsa_reorder,bench_eg_latency_cycles,20
fsa_reorder,bench_egress_beats_per_kcycle,957
fsa_reorder,bench_egress_frames_per_kcycle,169
fsa_reorder,bench_intake_stall_frames_lost,0
fsa_reorder,cell_area_um2,5787.15
fsa_reorder,core_area_um2,9848.27
fsa_reorder,die_area_um2,10937.9
fsa_reorder,excepted_endpoints,0
fsa_reorder,exceptions,1
fsa_reorder,hold_slack_ns,0.011711
fsa_reorder,period_ns,0.941
fsa_reorder,power_mw,22.3493
fsa_reorder,setup_slack_ns,0.005232
fsa_reorder,synth_cells,31270
fsa_reorder,timed_endpoints,29716
fsa_reorder,wire_length_um,290026
fsa_reorder-b0,bench_eg_latency_cycles,20
fsa_reorder-b0,bench_egress_beats_per_kcycle,957
fsa_reorder-b0,bench_egress_frames_per_kcycle,169
fsa_reorder-b0,bench_intake_stall_frames_lost,0
fsa_reorder-b0,cell_area_um2,5787.15
fsa_reorder-b0,core_area_um2,9848.27
fsa_reorder-b0,die_area_um2,10937.9
fsa_reorder-b0,excepted_endpoints,0
fsa_reorder-b0,exceptions,1
fsa_reorder-b0,hold_slack_ns,0.006711
fsa_reorder-b0,period_ns,0.941
fsa_reorder-b0,power_mw,22.3493
fsa_reorder-b0,setup_slack_ns,0.005232
fsa_reorder-b0,synth_cells,31270
fsa_reorder-b0,timed_endpoints,29716
fsa_reorder-b0,wire_length_um,290026
fsa_top,bench_eg_latency_cycles,20
fsa_top,bench_egress_beats_per_kcycle,957
fsa_top,bench_egress_frames_per_kcycle,169
fsa_top,bench_intake_stall_frames_lost,0
fsa_top,bench_restart_burst_longest_wait_at_least,10
fsa_top,bench_restart_burst_overflows,31
fsa_top,bench_restart_burst_wait_cycles,39
fsa_top,cell_area_um2,7665.26
fsa_top,core_area_um2,130506
fsa_top,die_area_um2,133669
fsa_top,excepted_endpoints,20
fsa_top,exceptions,5
fsa_top,hold_slack_ns,0.005867
fsa_top,max_delays_ns,0.941
fsa_top,period_ns,0.941
fsa_top,power_mw,212.57
fsa_top,setup_slack_ns,0.050788
fsa_top,synth_cells,24407
fsa_top,timed_endpoints,44154
fsa_top,wire_length_um,625421
fsa_top-b0,bench_eg_latency_cycles,20
fsa_top-b0,bench_egress_beats_per_kcycle,957
fsa_top-b0,bench_egress_frames_per_kcycle,169
fsa_top-b0,bench_intake_stall_frames_lost,0
fsa_top-b0,bench_restart_burst_longest_wait_at_least,10
fsa_top-b0,bench_restart_burst_overflows,31
fsa_top-b0,bench_restart_burst_wait_cycles,39
fsa_top-b0,cell_area_um2,7683.28
fsa_top-b0,core_area_um2,130506
fsa_top-b0,die_area_um2,133669
fsa_top-b0,excepted_endpoints,20
fsa_top-b0,exceptions,5
fsa_top-b0,hold_slack_ns,0.006811
fsa_top-b0,max_delays_ns,0.941
fsa_top-b0,period_ns,0.941
fsa_top-b0,power_mw,212.619
fsa_top-b0,setup_slack_ns,0.050788
fsa_top-b0,synth_cells,24407
fsa_top-b0,timed_endpoints,44154
fsa_top-b0,wire_length_um,625407
