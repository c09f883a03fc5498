name,figure,value
are_port,bench_cycles,4529
are_port,bench_forward_latency_cycles,12
are_port,bench_ingest_beats_per_cycle,0.761
are_port,bench_ingest_stall_cycles,230
are_port,bench_rx_credit_wait_cycles,639
are_port,bench_rx_payload_gbps,533.1
are_port,bench_tx_credits_in_use,7.57
are_port,bench_tx_payload_gbps,533
are_port,cell_area_um2,5017.31
are_port,core_area_um2,11088.1
are_port,die_area_um2,11547.7
are_port,excepted_endpoints,0
are_port,exceptions,2
are_port,hold_slack_ns,0.006586
are_port,period_ns,0.909
are_port,power_mw,28.8469
are_port,setup_slack_ns,0.006757
are_port,synth_cells,26211
are_port,timed_endpoints,31114
are_port,wire_length_um,235399
are_tile,bench_cycles,4529
are_tile,bench_forward_latency_cycles,12
are_tile,bench_ingest_beats_per_cycle,0.761
are_tile,bench_ingest_stall_cycles,230
are_tile,bench_rx_credit_wait_cycles,639
are_tile,bench_rx_payload_gbps,533.1
are_tile,bench_tx_credits_in_use,7.57
are_tile,bench_tx_payload_gbps,533
are_tile,cell_area_um2,5449.77
are_tile,core_area_um2,91445.8
are_tile,die_area_um2,92756.8
are_tile,excepted_endpoints,412
are_tile,exceptions,14
are_tile,hold_slack_ns,-0.008025
are_tile,max_delays_ns,10.909
are_tile,period_ns,0.909
are_tile,power_mw,224.427
are_tile,setup_slack_ns,-0.0857
are_tile,synth_cells,25597
are_tile,timed_endpoints,31472
are_tile,wire_length_um,1.11998e+06
