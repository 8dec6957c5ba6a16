name,figure,value
fhc,bench_commit_waits,0
fhc,bench_cycles,28100
fhc,bench_far_bytes_per_cycle,9.15
fhc,bench_far_hit_latency_cycles,9
fhc,bench_far_literal_stall_cycles,0
fhc,bench_far_output_idle_cycles,2247
fhc,bench_far_read_busy_cycles,3147
fhc,bench_far_reads_in_flight,98.4
fhc,bench_far_response_stall_cycles,739
fhc,bench_far_sequence_stall_cycles,2547
fhc,bench_far_window_cycles,3147
fhc,bench_lagging_commit_waits,716
fhc,bench_near_bytes_per_cycle,32
fhc,bench_near_latency_cycles,9
fhc,bench_near_literal_stall_cycles,1249
fhc,bench_near_output_idle_cycles,0
fhc,bench_near_read_busy_cycles,0
fhc,bench_near_reads_in_flight,0
fhc,bench_near_response_stall_cycles,0
fhc,bench_near_sequence_stall_cycles,1496
fhc,bench_near_window_cycles,2000
fhc,bench_rready_low_cycles,3
fhc,cell_area_um2,16735.7
fhc,core_area_um2,52161.4
fhc,die_area_um2,54195.6
fhc,excepted_endpoints,0
fhc,exceptions,1
fhc,hold_slack_ns,-0.007425
fhc,period_ns,0.9375
fhc,power_mw,117.442
fhc,setup_slack_ns,-0.026055
fhc,synth_cells,92387
fhc,timed_endpoints,99434
fhc,wire_length_um,1.26872e+06
