name,figure,value
hatchettite_bert,bench_full_load_end_ns,9849.5
hatchettite_bert,bench_full_load_start_ns,6640.9
hatchettite_bert,bench_throughput_gbps,238.88
hatchettite_bert,bench_tx_latency_cycles,5
hatchettite_bert,cell_area_um2,7047.77
hatchettite_bert,core_area_um2,28078.7
hatchettite_bert,die_area_um2,28822.2
hatchettite_bert,excepted_endpoints,2404
hatchettite_bert,exceptions,14
hatchettite_bert,hold_slack_ns,0.008386
hatchettite_bert,max_delays_ns,1
hatchettite_bert,multicycles,-1
hatchettite_bert,period_ns,1.07167
hatchettite_bert,power_mw,176.984
hatchettite_bert,setup_slack_ns,0.003039
hatchettite_bert,synth_cells,50248
hatchettite_bert,timed_endpoints,31970
hatchettite_bert,wire_length_um,475690
hatchettite_bert_eco1,bench_full_load_end_ns,9849.5
hatchettite_bert_eco1,bench_full_load_start_ns,6640.9
hatchettite_bert_eco1,bench_throughput_gbps,238.88
hatchettite_bert_eco1,bench_tx_latency_cycles,5
hatchettite_bert_eco1,cell_area_um2,7080.41
hatchettite_bert_eco1,core_area_um2,28078.7
hatchettite_bert_eco1,die_area_um2,28822.2
hatchettite_bert_eco1,excepted_endpoints,2420
hatchettite_bert_eco1,exceptions,14
hatchettite_bert_eco1,hold_slack_ns,0.006864
hatchettite_bert_eco1,max_delays_ns,1
hatchettite_bert_eco1,multicycles,-1
hatchettite_bert_eco1,period_ns,1.07167
hatchettite_bert_eco1,power_mw,177.039
hatchettite_bert_eco1,setup_slack_ns,0.002888
hatchettite_bert_eco1,synth_cells,50109
hatchettite_bert_eco1,timed_endpoints,32058
hatchettite_bert_eco1,wire_length_um,483158
