name,figure,value
frl_ack,bench_ack_lane_interval_cycles,8
frl_ack,bench_cycles,44355
frl_ack,bench_desc_per_kcycle,1000
frl_ack,bench_verdict_latency_cycles,14
frl_ack,bench_workload_end_ns,33091.9
frl_ack,bench_workload_start_ns,14212.9
frl_ack,cell_area_um2,6901.25
frl_ack,core_area_um2,16840.5
frl_ack,die_area_um2,17424.8
frl_ack,excepted_endpoints,288
frl_ack,exceptions,8
frl_ack,hold_slack_ns,0.010101
frl_ack,max_delays_ns,18.9434
frl_ack,period_ns,0.9434
frl_ack,power_mw,19.2811
frl_ack,setup_slack_ns,0.014715
frl_ack,synth_cells,23638
frl_ack,timed_endpoints,50760
frl_ack,wire_length_um,517721
frl_bank,bench_ack_lane_interval_cycles,8
frl_bank,bench_cycles,44355
frl_bank,bench_desc_per_kcycle,1000
frl_bank,bench_verdict_latency_cycles,14
frl_bank,bench_workload_end_ns,33091.9
frl_bank,bench_workload_start_ns,14212.9
frl_bank,cell_area_um2,2320.17
frl_bank,core_area_um2,8756.34
frl_bank,die_area_um2,9236.78
frl_bank,excepted_endpoints,352
frl_bank,exceptions,8
frl_bank,hold_slack_ns,0.006219
frl_bank,max_delays_ns,18.9434
frl_bank,period_ns,0.9434
frl_bank,power_mw,63.3975
frl_bank,setup_slack_ns,0.003716
frl_bank,synth_cells,14188
frl_bank,timed_endpoints,12744
frl_bank,wire_length_um,128446
frl_bank_eco,bench_ack_lane_interval_cycles,8
frl_bank_eco,bench_cycles,44355
frl_bank_eco,bench_desc_per_kcycle,1000
frl_bank_eco,bench_verdict_latency_cycles,14
frl_bank_eco,bench_workload_end_ns,33091.9
frl_bank_eco,bench_workload_start_ns,14212.9
frl_bank_eco,cell_area_um2,2321.59
frl_bank_eco,core_area_um2,8756.34
frl_bank_eco,die_area_um2,9236.78
frl_bank_eco,excepted_endpoints,352
frl_bank_eco,exceptions,8
frl_bank_eco,hold_slack_ns,0.006658
frl_bank_eco,max_delays_ns,18.9434
frl_bank_eco,period_ns,0.9434
frl_bank_eco,power_mw,63.398
frl_bank_eco,setup_slack_ns,0.003482
frl_bank_eco,synth_cells,14165
frl_bank_eco,timed_endpoints,12744
frl_bank_eco,wire_length_um,128660
frl_top,bench_ack_lane_interval_cycles,8
frl_top,bench_cycles,44355
frl_top,bench_desc_per_kcycle,1000
frl_top,bench_verdict_latency_cycles,14
frl_top,bench_workload_end_ns,33091.9
frl_top,bench_workload_start_ns,14212.9
frl_top,cell_area_um2,3545.42
frl_top,core_area_um2,75019.1
frl_top,die_area_um2,77529.1
frl_top,excepted_endpoints,352
frl_top,exceptions,12
frl_top,hold_slack_ns,0.002284
frl_top,max_delays_ns,18.9434
frl_top,period_ns,0.9434
frl_top,power_mw,277.523
frl_top,setup_slack_ns,0.010671
frl_top,synth_cells,13834
frl_top,timed_endpoints,23636
frl_top,wire_length_um,205545
frl_top_eco,bench_ack_lane_interval_cycles,8
frl_top_eco,bench_cycles,44355
frl_top_eco,bench_desc_per_kcycle,1000
frl_top_eco,bench_verdict_latency_cycles,14
frl_top_eco,bench_workload_end_ns,33091.9
frl_top_eco,bench_workload_start_ns,14212.9
frl_top_eco,cell_area_um2,3545.42
frl_top_eco,core_area_um2,75019.1
frl_top_eco,die_area_um2,77529.1
frl_top_eco,excepted_endpoints,352
frl_top_eco,exceptions,12
frl_top_eco,hold_slack_ns,0.002284
frl_top_eco,max_delays_ns,18.9434
frl_top_eco,period_ns,0.9434
frl_top_eco,power_mw,277.535
frl_top_eco,setup_slack_ns,0.010672
frl_top_eco,synth_cells,13834
frl_top_eco,timed_endpoints,23636
frl_top_eco,wire_length_um,205545
