name,figure,value
ldm,bench_idle_end_ns,3407.86
ldm,bench_idle_start_ns,1184.86
ldm,bench_insert_bytes_per_cycle,13.57
ldm,bench_job_seq_beats_per_cycle,0.969
ldm,bench_match_bytes_per_cycle,7.721
ldm,bench_read_lines_per_cycle,0.235
ldm,bench_seq_beats_per_cycle,0.988
ldm,bench_seq_peak_beats_per_cycle,1
ldm,bench_workload_end_ns,6084.72
ldm,bench_workload_start_ns,812.507
ldm,cell_area_um2,21587.8
ldm,core_area_um2,118463
ldm,die_area_um2,125859
ldm,excepted_endpoints,40
ldm,exceptions,10
ldm,hold_slack_ns,0.013665
ldm,max_delays_ns,3.7407
ldm,period_ns,0.7407
ldm,power_mw,243.763
ldm,setup_slack_ns,0.001931
ldm,synth_cells,111791
ldm,timed_endpoints,119356
ldm,wire_length_um,1.77453e+06
