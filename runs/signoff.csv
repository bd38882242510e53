name,figure,value
trk_part,bench_burst_cycles,4131
trk_part,bench_burst_end_ns,665054
trk_part,bench_burst_start_ns,537699
trk_part,bench_latency_cycles,62
trk_part,bench_partition_major_cycles,15855
trk_part,bench_update_interval_cycles,32
trk_part,cell_area_um2,612690
trk_part,core_area_um2,1.71863e+06
trk_part,die_area_um2,1.74341e+06
trk_part,excepted_endpoints,0
trk_part,exceptions,4
trk_part,hold_slack_ns,0.046884
trk_part,period_ns,8.695
trk_part,power_mw,7.93158
trk_part,setup_slack_ns,0.568089
trk_part,synth_cells,28890
trk_part,timed_endpoints,21488
trk_part,wire_length_um,2.57455e+06
trk_part_eco,bench_burst_cycles,4131
trk_part_eco,bench_burst_end_ns,665054
trk_part_eco,bench_burst_start_ns,537699
trk_part_eco,bench_latency_cycles,62
trk_part_eco,bench_partition_major_cycles,15855
trk_part_eco,bench_update_interval_cycles,32
trk_part_eco,cell_area_um2,613280
trk_part_eco,core_area_um2,1.71863e+06
trk_part_eco,die_area_um2,1.74341e+06
trk_part_eco,excepted_endpoints,0
trk_part_eco,exceptions,4
trk_part_eco,hold_slack_ns,0.045357
trk_part_eco,period_ns,8.695
trk_part_eco,power_mw,7.93306
trk_part_eco,setup_slack_ns,0.567941
trk_part_eco,synth_cells,28981
trk_part_eco,timed_endpoints,21488
trk_part_eco,wire_length_um,2.57995e+06
trk_part_g125,bench_burst_cycles,4131
trk_part_g125,bench_burst_end_ns,625664
trk_part_g125,bench_burst_start_ns,508488
trk_part_g125,bench_latency_cycles,62
trk_part_g125,bench_partition_major_cycles,15855
trk_part_g125,bench_update_interval_cycles,32
trk_part_g125,cell_area_um2,631137
trk_part_g125,core_area_um2,1.71863e+06
trk_part_g125,die_area_um2,1.74341e+06
trk_part_g125,excepted_endpoints,0
trk_part_g125,exceptions,4
trk_part_g125,hold_slack_ns,0.055258
trk_part_g125,period_ns,8
trk_part_g125,power_mw,8.79963
trk_part_g125,setup_slack_ns,0.183181
trk_part_g125,synth_cells,28402
trk_part_g125,timed_endpoints,21488
trk_part_g125,wire_length_um,2.74556e+06
trk_part_lp,bench_burst_cycles,4131
trk_part_lp,bench_burst_end_ns,665054
trk_part_lp,bench_burst_start_ns,537699
trk_part_lp,bench_latency_cycles,62
trk_part_lp,bench_partition_major_cycles,15855
trk_part_lp,bench_update_interval_cycles,32
trk_part_lp,cell_area_um2,634775
trk_part_lp,core_area_um2,1.71863e+06
trk_part_lp,die_area_um2,1.74341e+06
trk_part_lp,excepted_endpoints,0
trk_part_lp,exceptions,4
trk_part_lp,hold_slack_ns,0.056524
trk_part_lp,period_ns,8.695
trk_part_lp,power_mw,4.00487
trk_part_lp,setup_slack_ns,0.348255
trk_part_lp,synth_cells,28973
trk_part_lp,timed_endpoints,21502
trk_part_lp,wire_length_um,2.6979e+06
trk_part_metal,bench_burst_cycles,4131
trk_part_metal,bench_burst_end_ns,665054
trk_part_metal,bench_burst_start_ns,537699
trk_part_metal,bench_latency_cycles,62
trk_part_metal,bench_partition_major_cycles,15855
trk_part_metal,bench_update_interval_cycles,32
trk_part_metal,cell_area_um2,629903
trk_part_metal,core_area_um2,1.71863e+06
trk_part_metal,die_area_um2,1.74341e+06
trk_part_metal,excepted_endpoints,0
trk_part_metal,exceptions,4
trk_part_metal,hold_slack_ns,0.076035
trk_part_metal,period_ns,8.695
trk_part_metal,power_mw,8.18782
trk_part_metal,setup_slack_ns,0.48418
trk_part_metal,synth_cells,28899
trk_part_metal,timed_endpoints,21488
trk_part_metal,wire_length_um,2.5947e+06
trk_part_spare,bench_burst_cycles,4131
trk_part_spare,bench_burst_end_ns,665054
trk_part_spare,bench_burst_start_ns,537699
trk_part_spare,bench_latency_cycles,62
trk_part_spare,bench_partition_major_cycles,15855
trk_part_spare,bench_update_interval_cycles,32
trk_part_spare,cell_area_um2,629903
trk_part_spare,core_area_um2,1.71863e+06
trk_part_spare,die_area_um2,1.74341e+06
trk_part_spare,excepted_endpoints,0
trk_part_spare,exceptions,4
trk_part_spare,hold_slack_ns,0.076035
trk_part_spare,period_ns,8.695
trk_part_spare,power_mw,8.18829
trk_part_spare,setup_slack_ns,0.568267
trk_part_spare,synth_cells,28981
trk_part_spare,timed_endpoints,21488
trk_part_spare,wire_length_um,2.59435e+06
trk_top,bench_burst_cycles,4131
trk_top,bench_burst_end_ns,665054
trk_top,bench_burst_start_ns,537699
trk_top,bench_latency_cycles,62
trk_top,bench_partition_major_cycles,15855
trk_top,bench_update_interval_cycles,32
trk_top,cell_area_um2,379257
trk_top,core_area_um2,9.31784e+06
trk_top,die_area_um2,9.45717e+06
trk_top,excepted_endpoints,6840
trk_top,exceptions,12
trk_top,hold_slack_ns,0.053875
trk_top,max_delays_ns,68.695
trk_top,period_ns,8.695
trk_top,power_mw,35.4304
trk_top,setup_slack_ns,0.801544
trk_top,synth_cells,13842
trk_top,timed_endpoints,22153
trk_top,wire_length_um,3.66849e+06
trk_top_eco,bench_burst_cycles,4131
trk_top_eco,bench_burst_end_ns,665054
trk_top_eco,bench_burst_start_ns,537699
trk_top_eco,bench_latency_cycles,62
trk_top_eco,bench_partition_major_cycles,15855
trk_top_eco,bench_update_interval_cycles,32
trk_top_eco,cell_area_um2,379402
trk_top_eco,core_area_um2,9.31784e+06
trk_top_eco,die_area_um2,9.45717e+06
trk_top_eco,excepted_endpoints,6842
trk_top_eco,exceptions,12
trk_top_eco,hold_slack_ns,0.054103
trk_top_eco,max_delays_ns,68.695
trk_top_eco,period_ns,8.695
trk_top_eco,power_mw,35.4383
trk_top_eco,setup_slack_ns,0.344271
trk_top_eco,synth_cells,13853
trk_top_eco,timed_endpoints,22154
trk_top_eco,wire_length_um,3.67121e+06
trk_top_g125,bench_burst_cycles,4131
trk_top_g125,bench_burst_end_ns,625664
trk_top_g125,bench_burst_start_ns,508488
trk_top_g125,bench_latency_cycles,62
trk_top_g125,bench_partition_major_cycles,15855
trk_top_g125,bench_update_interval_cycles,32
trk_top_g125,cell_area_um2,396160
trk_top_g125,core_area_um2,9.31784e+06
trk_top_g125,die_area_um2,9.45717e+06
trk_top_g125,excepted_endpoints,6840
trk_top_g125,exceptions,12
trk_top_g125,hold_slack_ns,0.061621
trk_top_g125,max_delays_ns,68
trk_top_g125,period_ns,8
trk_top_g125,power_mw,39.4011
trk_top_g125,setup_slack_ns,0.117617
trk_top_g125,synth_cells,13733
trk_top_g125,timed_endpoints,22153
trk_top_g125,wire_length_um,3.51043e+06
trk_top_lp,bench_burst_cycles,4131
trk_top_lp,bench_burst_end_ns,665054
trk_top_lp,bench_burst_start_ns,537699
trk_top_lp,bench_latency_cycles,62
trk_top_lp,bench_partition_major_cycles,15855
trk_top_lp,bench_update_interval_cycles,32
trk_top_lp,cell_area_um2,404141
trk_top_lp,core_area_um2,9.31784e+06
trk_top_lp,die_area_um2,9.45717e+06
trk_top_lp,excepted_endpoints,6840
trk_top_lp,exceptions,12
trk_top_lp,hold_slack_ns,0.061877
trk_top_lp,max_delays_ns,68.695
trk_top_lp,period_ns,8.695
trk_top_lp,power_mw,20.5405
trk_top_lp,setup_slack_ns,0.755846
trk_top_lp,synth_cells,13907
trk_top_lp,timed_endpoints,22153
trk_top_lp,wire_length_um,3.61154e+06
trk_top_metal,bench_burst_cycles,4131
trk_top_metal,bench_burst_end_ns,665054
trk_top_metal,bench_burst_start_ns,537699
trk_top_metal,bench_latency_cycles,62
trk_top_metal,bench_partition_major_cycles,15855
trk_top_metal,bench_update_interval_cycles,32
trk_top_metal,cell_area_um2,394363
trk_top_metal,core_area_um2,9.31784e+06
trk_top_metal,die_area_um2,9.45717e+06
trk_top_metal,excepted_endpoints,6842
trk_top_metal,exceptions,12
trk_top_metal,hold_slack_ns,0.054744
trk_top_metal,max_delays_ns,68.695
trk_top_metal,period_ns,8.695
trk_top_metal,power_mw,36.6052
trk_top_metal,setup_slack_ns,0.724325
trk_top_metal,synth_cells,13907
trk_top_metal,timed_endpoints,22154
trk_top_metal,wire_length_um,3.67988e+06
trk_top_spare,bench_burst_cycles,4131
trk_top_spare,bench_burst_end_ns,665054
trk_top_spare,bench_burst_start_ns,537699
trk_top_spare,bench_latency_cycles,62
trk_top_spare,bench_partition_major_cycles,15855
trk_top_spare,bench_update_interval_cycles,32
trk_top_spare,cell_area_um2,394363
trk_top_spare,core_area_um2,9.31784e+06
trk_top_spare,die_area_um2,9.45717e+06
trk_top_spare,excepted_endpoints,6842
trk_top_spare,exceptions,12
trk_top_spare,hold_slack_ns,0.054733
trk_top_spare,max_delays_ns,68.695
trk_top_spare,period_ns,8.695
trk_top_spare,power_mw,36.6069
trk_top_spare,setup_slack_ns,0.725786
trk_top_spare,synth_cells,13853
trk_top_spare,timed_endpoints,22154
trk_top_spare,wire_length_um,3.67959e+06
