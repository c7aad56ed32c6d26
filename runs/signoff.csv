name,figure,value
ldm,bench_idle_end_ns,3407.86
ldm,bench_idle_start_ns,1184.86
ldm,bench_insert_bytes_per_cycle,16
ldm,bench_insert_job_bytes_per_cycle,13.684
ldm,bench_job_seq_beats_per_cycle,0.968
ldm,bench_job_setup_cycles,260
ldm,bench_match_bytes_per_cycle,13.491
ldm,bench_read_lines_per_cycle,0.292
ldm,bench_seq_beats_per_cycle,0.989
ldm,bench_seq_peak_beats_per_cycle,1
ldm,bench_workload_end_ns,4391.54
ldm,bench_workload_start_ns,1004.43
ldm,cell_area_um2,29045.2
ldm,core_area_um2,118463
ldm,die_area_um2,125859
ldm,excepted_endpoints,40
ldm,exceptions,10
ldm,hold_slack_ns,0.007157
ldm,max_delays_ns,3.7407
ldm,period_ns,0.7407
ldm,power_mw,256.711
ldm,setup_slack_ns,0.013426
ldm,synth_cells,144383
ldm,timed_endpoints,159670
ldm,wire_length_um,2.48882e+06
