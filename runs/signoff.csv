name,figure,value
culantro_rpl,bench_nak_replay_cycles,6
culantro_rpl,bench_rx_cycles_per_flit,2
culantro_rpl,bench_tx_cycles_per_flit,2
culantro_rpl,bench_tx_latency_cycles,5
culantro_rpl,cell_area_um2,7978.21
culantro_rpl,core_area_um2,24124.4
culantro_rpl,die_area_um2,28717
culantro_rpl,hold_slack_ns,0.006889
culantro_rpl,period_ns,0.941
culantro_rpl,power_mw,93.2776
culantro_rpl,setup_slack_ns,0.016257
culantro_rpl,synth_cells,32775
