name,figure,value
culantro_rpl,bench_nak_replay_cycles,6
culantro_rpl,bench_rx_cycles_per_flit,2
culantro_rpl,bench_tx_cycles_per_flit,2
culantro_rpl,bench_tx_latency_cycles,5
culantro_rpl,cell_area_um2,7948
culantro_rpl,core_area_um2,24124.4
culantro_rpl,die_area_um2,28717
culantro_rpl,excepted_endpoints,604
culantro_rpl,exceptions,10
culantro_rpl,hold_slack_ns,0.009901
culantro_rpl,max_delays_ns,0.941
culantro_rpl,period_ns,0.941
culantro_rpl,power_mw,97.8324
culantro_rpl,setup_slack_ns,0.031351
culantro_rpl,synth_cells,32775
culantro_rpl,timed_endpoints,67222
culantro_rpl,wire_length_um,707292
culantro_rpl_final,bench_nak_replay_cycles,6
culantro_rpl_final,bench_rx_cycles_per_flit,2
culantro_rpl_final,bench_tx_cycles_per_flit,2
culantro_rpl_final,bench_tx_latency_cycles,5
culantro_rpl_final,cell_area_um2,7951.28
culantro_rpl_final,core_area_um2,24124.4
culantro_rpl_final,die_area_um2,28717
culantro_rpl_final,excepted_endpoints,604
culantro_rpl_final,exceptions,10
culantro_rpl_final,hold_slack_ns,0.003651
culantro_rpl_final,max_delays_ns,0.941
culantro_rpl_final,period_ns,0.941
culantro_rpl_final,power_mw,97.8834
culantro_rpl_final,setup_slack_ns,0.01558
culantro_rpl_final,synth_cells,32826
culantro_rpl_final,timed_endpoints,67498
culantro_rpl_final,wire_length_um,709007
