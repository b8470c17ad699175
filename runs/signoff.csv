name,figure,value
culantro_rpl,bench_nak_replay_cycles,6
culantro_rpl,bench_rx_cycles_per_flit,2
culantro_rpl,bench_tx_cycles_per_flit,2
culantro_rpl,bench_tx_latency_cycles,5
culantro_rpl,cell_area_um2,8177.64
culantro_rpl,core_area_um2,24124.4
culantro_rpl,die_area_um2,28717
culantro_rpl,excepted_endpoints,604
culantro_rpl,exceptions,10
culantro_rpl,hold_slack_ns,0.005323
culantro_rpl,max_delays_ns,0.941
culantro_rpl,period_ns,0.941
culantro_rpl,power_mw,92.8877
culantro_rpl,setup_slack_ns,0.019098
culantro_rpl,synth_cells,32775
culantro_rpl,timed_endpoints,67222
culantro_rpl,wire_length_um,658625
