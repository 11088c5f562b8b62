name,figure,value
ldpc_decoder,bench_cycles,46715
ldpc_decoder,bench_decode_cycles,12676
ldpc_decoder,bench_hazard_iteration_cycles,912
ldpc_decoder,bench_hazard_stall_cycles,4428
ldpc_decoder,bench_iteration_cycles,420
ldpc_decoder,bench_load_cycles,756
ldpc_decoder,bench_virus_end_ns,46099.5
ldpc_decoder,bench_virus_start_ns,6513.5
ldpc_decoder,cell_area_um2,15392.8
ldpc_decoder,core_area_um2,450217
ldpc_decoder,die_area_um2,464443
ldpc_decoder,excepted_endpoints,904
ldpc_decoder,exceptions,8
ldpc_decoder,hold_slack_ns,-0.174739
ldpc_decoder,max_delays_ns,1
ldpc_decoder,period_ns,1
ldpc_decoder,power_mw,763.732
ldpc_decoder,setup_slack_ns,-0.203198
ldpc_decoder,synth_cells,82195
ldpc_decoder,timed_endpoints,91344
ldpc_decoder,wire_length_um,3.11614e+06
ldpc_partition,bench_cycles,46715
ldpc_partition,bench_decode_cycles,12676
ldpc_partition,bench_iteration_cycles,420
ldpc_partition,bench_load_cycles,756
ldpc_partition,bench_virus_end_ns,46099.5
ldpc_partition,bench_virus_start_ns,6513.5
ldpc_partition,cell_area_um2,17637
ldpc_partition,core_area_um2,57583.8
ldpc_partition,die_area_um2,59685.2
ldpc_partition,excepted_endpoints,8
ldpc_partition,exceptions,2
ldpc_partition,hold_slack_ns,0.009647
ldpc_partition,period_ns,1
ldpc_partition,power_mw,124.17
ldpc_partition,setup_slack_ns,0.006396
ldpc_partition,synth_cells,106569
ldpc_partition,timed_endpoints,125750
ldpc_partition,wire_length_um,1.27691e+06
