name,figure,value
sam_partition,bench_cycles_per_pixel,256
sam_partition,bench_stream_end_ns,500938
sam_partition,bench_stream_start_ns,22525
sam_partition,cell_area_um2,313815
sam_partition,core_area_um2,773379
sam_partition,die_area_um2,797206
sam_partition,excepted_endpoints,0
sam_partition,exceptions,4
sam_partition,hold_slack_ns,0.068255
sam_partition,period_ns,7.299
sam_partition,power_mw,30.9284
sam_partition,setup_slack_ns,0.091818
sam_partition,synth_cells,16196
sam_partition,timed_endpoints,7610
sam_partition,wire_length_um,878219
sam_partition_128,bench_cycles_per_pixel,256
sam_partition_128,bench_stream_end_ns,508413
sam_partition_128,bench_stream_start_ns,30000
sam_partition_128,cell_area_um2,405867
sam_partition_128,core_area_um2,931137
sam_partition_128,die_area_um2,957257
sam_partition_128,excepted_endpoints,0
sam_partition_128,exceptions,4
sam_partition_128,hold_slack_ns,0.041792
sam_partition_128,period_ns,7.299
sam_partition_128,power_mw,37.1293
sam_partition_128,setup_slack_ns,0.107977
sam_partition_128,synth_cells,20538
sam_partition_128,timed_endpoints,9890
sam_partition_128,wire_length_um,1.13375e+06
tropea_sam,bench_cycles_per_line,65536
tropea_sam,cell_area_um2,368936
tropea_sam,core_area_um2,4.38305e+06
tropea_sam,die_area_um2,4.4446e+06
tropea_sam,excepted_endpoints,356
tropea_sam,exceptions,11
tropea_sam,hold_slack_ns,0.063917
tropea_sam,lines_per_second,2090.45
tropea_sam,max_delays_ns,7.299
tropea_sam,period_ns,7.299
tropea_sam,power_mw,144.096
tropea_sam,setup_slack_ns,0.437762
tropea_sam,synth_cells,15128
tropea_sam,timed_endpoints,11012
tropea_sam,wire_length_um,1.22888e+06
tropea_sam-revision_02,bench_cycles_per_line,65536
tropea_sam-revision_02,cell_area_um2,380369
tropea_sam-revision_02,core_area_um2,4.38305e+06
tropea_sam-revision_02,die_area_um2,4.4446e+06
tropea_sam-revision_02,excepted_endpoints,356
tropea_sam-revision_02,exceptions,11
tropea_sam-revision_02,hold_slack_ns,0.055627
tropea_sam-revision_02,lines_per_second,2090.45
tropea_sam-revision_02,max_delays_ns,7.299
tropea_sam-revision_02,period_ns,7.299
tropea_sam-revision_02,power_mw,169.704
tropea_sam-revision_02,setup_slack_ns,0.476885
tropea_sam-revision_02,synth_cells,14819
tropea_sam-revision_02,timed_endpoints,11004
tropea_sam-revision_02,wire_length_um,1.2268e+06
tropea_sam_128,bench_cycles_per_line,65536
tropea_sam_128,cell_area_um2,361817
tropea_sam_128,core_area_um2,5.1479e+06
tropea_sam_128,die_area_um2,5.21416e+06
tropea_sam_128,excepted_endpoints,370
tropea_sam_128,exceptions,11
tropea_sam_128,hold_slack_ns,0.071635
tropea_sam_128,lines_per_second,2090.45
tropea_sam_128,max_delays_ns,7.299
tropea_sam_128,period_ns,7.299
tropea_sam_128,power_mw,168.803
tropea_sam_128,setup_slack_ns,0.323966
tropea_sam_128,synth_cells,14981
tropea_sam_128,timed_endpoints,11019
tropea_sam_128,wire_length_um,1.2509e+06
