name,figure,value
gsd_partition,bench_cycles_per_frame,64
gsd_partition,bench_latency_cycles,8
gsd_partition,bench_pedestal_bias_madc,-30
gsd_partition,bench_workload_end_ns,709630
gsd_partition,bench_workload_start_ns,692860
gsd_partition,cell_area_um2,170940
gsd_partition,core_area_um2,2.7644e+06
gsd_partition,die_area_um2,2.79354e+06
gsd_partition,excepted_endpoints,0
gsd_partition,exceptions,3
gsd_partition,hold_slack_ns,0.090314
gsd_partition,period_ns,10
gsd_partition,power_mw,1.80605
gsd_partition,setup_slack_ns,1.92512
gsd_partition,synth_cells,4631
gsd_partition,timed_endpoints,12370
gsd_partition,wire_length_um,819648
gsd_top,bench_cycles_per_frame,64
gsd_top,bench_latency_cycles,8
gsd_top,bench_pedestal_bias_madc,-30
gsd_top,bench_workload_end_ns,709630
gsd_top,bench_workload_start_ns,692860
gsd_top,cell_area_um2,186823
gsd_top,core_area_um2,1.24421e+07
gsd_top,die_area_um2,1.25081e+07
gsd_top,excepted_endpoints,1432
gsd_top,exceptions,15
gsd_top,hold_slack_ns,0.051406
gsd_top,max_delays_ns,50
gsd_top,period_ns,10
gsd_top,power_mw,11.6751
gsd_top,setup_slack_ns,1.79418
gsd_top,synth_cells,4473
gsd_top,timed_endpoints,11288
gsd_top,wire_length_um,1.49349e+06
