name,figure,value
gsd_partition,bench_cycles_per_frame,64
gsd_partition,bench_latency_cycles,8
gsd_partition,bench_pedestal_bias_madc,-30
gsd_partition,bench_workload_end_ns,709630
gsd_partition,bench_workload_start_ns,692860
gsd_partition,cell_area_um2,174068
gsd_partition,core_area_um2,2.7644e+06
gsd_partition,die_area_um2,2.79354e+06
gsd_partition,excepted_endpoints,0
gsd_partition,exceptions,3
gsd_partition,hold_slack_ns,0.095626
gsd_partition,period_ns,10
gsd_partition,power_mw,1.80483
gsd_partition,setup_slack_ns,1.96718
gsd_partition,synth_cells,4667
gsd_partition,timed_endpoints,12370
gsd_partition,wire_length_um,814760
gsd_partition_125mhz,bench_cycles_per_frame,64
gsd_partition_125mhz,bench_latency_cycles,8
gsd_partition_125mhz,bench_pedestal_bias_madc,-30
gsd_partition_125mhz,bench_workload_end_ns,709630
gsd_partition_125mhz,bench_workload_start_ns,692860
gsd_partition_125mhz,cell_area_um2,174068
gsd_partition_125mhz,core_area_um2,2.7644e+06
gsd_partition_125mhz,die_area_um2,2.79354e+06
gsd_partition_125mhz,excepted_endpoints,0
gsd_partition_125mhz,exceptions,3
gsd_partition_125mhz,hold_slack_ns,0.095626
gsd_partition_125mhz,period_ns,8
gsd_partition_125mhz,power_mw,2.03197
gsd_partition_125mhz,setup_slack_ns,0.235771
gsd_partition_125mhz,synth_cells,4667
gsd_partition_125mhz,timed_endpoints,12370
gsd_partition_125mhz,wire_length_um,814760
gsd_partition_eco,bench_cycles_per_frame,64
gsd_partition_eco,bench_latency_cycles,8
gsd_partition_eco,bench_pedestal_bias_madc,-30
gsd_partition_eco,bench_workload_end_ns,709630
gsd_partition_eco,bench_workload_start_ns,692860
gsd_partition_eco,cell_area_um2,173092
gsd_partition_eco,core_area_um2,2.7644e+06
gsd_partition_eco,die_area_um2,2.79354e+06
gsd_partition_eco,excepted_endpoints,0
gsd_partition_eco,exceptions,3
gsd_partition_eco,hold_slack_ns,0.094054
gsd_partition_eco,period_ns,10
gsd_partition_eco,power_mw,1.76753
gsd_partition_eco,setup_slack_ns,1.96405
gsd_partition_eco,synth_cells,4667
gsd_partition_eco,timed_endpoints,12370
gsd_partition_eco,wire_length_um,836202
gsd_top,bench_cycles_per_frame,64
gsd_top,bench_latency_cycles,8
gsd_top,bench_pedestal_bias_madc,-30
gsd_top,bench_workload_end_ns,709630
gsd_top,bench_workload_start_ns,692860
gsd_top,cell_area_um2,189616
gsd_top,core_area_um2,1.24421e+07
gsd_top,die_area_um2,1.25081e+07
gsd_top,excepted_endpoints,1510
gsd_top,exceptions,15
gsd_top,hold_slack_ns,0.051582
gsd_top,max_delays_ns,50
gsd_top,period_ns,10
gsd_top,power_mw,11.3713
gsd_top,setup_slack_ns,2.21241
gsd_top,synth_cells,4522
gsd_top,timed_endpoints,11400
gsd_top,wire_length_um,1.47687e+06
gsd_top_125mhz,bench_cycles_per_frame,64
gsd_top_125mhz,bench_latency_cycles,8
gsd_top_125mhz,bench_pedestal_bias_madc,-30
gsd_top_125mhz,bench_workload_end_ns,709630
gsd_top_125mhz,bench_workload_start_ns,692860
gsd_top_125mhz,cell_area_um2,189616
gsd_top_125mhz,core_area_um2,1.24421e+07
gsd_top_125mhz,die_area_um2,1.25081e+07
gsd_top_125mhz,excepted_endpoints,1510
gsd_top_125mhz,exceptions,15
gsd_top_125mhz,hold_slack_ns,0.051582
gsd_top_125mhz,max_delays_ns,48
gsd_top_125mhz,period_ns,8
gsd_top_125mhz,power_mw,13.2389
gsd_top_125mhz,setup_slack_ns,0.738608
gsd_top_125mhz,synth_cells,4522
gsd_top_125mhz,timed_endpoints,11400
gsd_top_125mhz,wire_length_um,1.47687e+06
gsd_top_eco,bench_cycles_per_frame,64
gsd_top_eco,bench_latency_cycles,8
gsd_top_eco,bench_pedestal_bias_madc,-30
gsd_top_eco,bench_workload_end_ns,709630
gsd_top_eco,bench_workload_start_ns,692860
gsd_top_eco,cell_area_um2,189287
gsd_top_eco,core_area_um2,1.24421e+07
gsd_top_eco,die_area_um2,1.25081e+07
gsd_top_eco,excepted_endpoints,1434
gsd_top_eco,exceptions,15
gsd_top_eco,hold_slack_ns,0.050253
gsd_top_eco,max_delays_ns,50
gsd_top_eco,period_ns,10
gsd_top_eco,power_mw,11.7908
gsd_top_eco,setup_slack_ns,1.64687
gsd_top_eco,synth_cells,4482
gsd_top_eco,timed_endpoints,11295
gsd_top_eco,wire_length_um,1.51353e+06
