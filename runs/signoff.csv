name,figure,value
lds_bank_group,bench_busy_end_ns,2119
lds_bank_group,bench_busy_start_ns,71
lds_bank_group,bench_cycles,6027
lds_bank_group,bench_idle_end_ns,6011
lds_bank_group,bench_idle_start_ns,4011
lds_bank_group,bench_load_latency,9
lds_bank_group,bench_permute_issue_cycles,4
lds_bank_group,bench_wave_issue_cycles,2
lds_bank_group,cell_area_um2,2401.19
lds_bank_group,core_area_um2,10069.9
lds_bank_group,die_area_um2,10147.5
lds_bank_group,excepted_endpoints,0
lds_bank_group,exceptions,4
lds_bank_group,hold_slack_ns,0.000806
lds_bank_group,period_ns,1
lds_bank_group,power_mw,25.711
lds_bank_group,setup_slack_ns,0.010253
lds_bank_group,synth_cells,15282
lds_bank_group,timed_endpoints,8926
lds_bank_group,wire_length_um,271508
lds_lane,bench_busy_end_ns,2119
lds_lane,bench_busy_start_ns,71
lds_lane,bench_cycles,6027
lds_lane,bench_idle_end_ns,6011
lds_lane,bench_idle_start_ns,4011
lds_lane,bench_load_latency,9
lds_lane,bench_permute_issue_cycles,4
lds_lane,bench_wave_issue_cycles,2
lds_lane,cell_area_um2,3990.3
lds_lane,core_area_um2,7027.56
lds_lane,die_area_um2,7348.32
lds_lane,excepted_endpoints,0
lds_lane,exceptions,4
lds_lane,hold_slack_ns,0.000521
lds_lane,period_ns,1
lds_lane,power_mw,22.143
lds_lane,setup_slack_ns,0.000517
lds_lane,synth_cells,18434
lds_lane,timed_endpoints,24854
lds_lane,wire_length_um,319959
lds_top,bench_busy_end_ns,2119
lds_top,bench_busy_start_ns,71
lds_top,bench_cycles,6027
lds_top,bench_idle_end_ns,6011
lds_top,bench_idle_start_ns,4011
lds_top,bench_load_latency,9
lds_top,bench_permute_issue_cycles,4
lds_top,bench_wave_issue_cycles,2
lds_top,cell_area_um2,3034.68
lds_top,core_area_um2,61789.5
lds_top,die_area_um2,61848.4
lds_top,excepted_endpoints,460
lds_top,exceptions,12
lds_top,hold_slack_ns,0.004855
lds_top,max_delays_ns,1
lds_top,period_ns,1
lds_top,power_mw,145.487
lds_top,setup_slack_ns,0.008416
lds_top,synth_cells,10645
lds_top,timed_endpoints,28798
lds_top,wire_length_um,536459
