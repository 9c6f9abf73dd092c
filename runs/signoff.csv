name,figure,value
dgb_channel,bench_align_fifo_depth,2
dgb_channel,bench_cycles,4074
dgb_channel,bench_read_bytes_per_ns,272.05
dgb_channel,bench_read_latency_cycles,10
dgb_channel,bench_retry_loop_cycles,7
dgb_channel,bench_write_bytes_per_ns,272.05
dgb_channel,cell_area_um2,5389.26
dgb_channel,core_area_um2,12017.2
dgb_channel,die_area_um2,12525.3
dgb_channel,excepted_endpoints,0
dgb_channel,exceptions,4
dgb_channel,hold_slack_ns,0.002649
dgb_channel,period_ns,0.941
dgb_channel,power_mw,48.4556
dgb_channel,setup_slack_ns,0.030242
dgb_channel,synth_cells,30779
dgb_channel,timed_endpoints,27166
dgb_channel,wire_length_um,203748
dgb_channel_eco,bench_align_fifo_depth,2
dgb_channel_eco,bench_cycles,4074
dgb_channel_eco,bench_read_bytes_per_ns,272.05
dgb_channel_eco,bench_read_latency_cycles,10
dgb_channel_eco,bench_retry_loop_cycles,7
dgb_channel_eco,bench_write_bytes_per_ns,272.05
dgb_channel_eco,cell_area_um2,5423.48
dgb_channel_eco,core_area_um2,12017.2
dgb_channel_eco,die_area_um2,12525.3
dgb_channel_eco,excepted_endpoints,0
dgb_channel_eco,exceptions,4
dgb_channel_eco,hold_slack_ns,0.005166
dgb_channel_eco,period_ns,0.941
dgb_channel_eco,power_mw,48.6255
dgb_channel_eco,setup_slack_ns,0.007462
dgb_channel_eco,synth_cells,30864
dgb_channel_eco,timed_endpoints,27198
dgb_channel_eco,wire_length_um,213159
dgb_top,bench_align_fifo_depth,2
dgb_top,bench_cycles,4074
dgb_top,bench_read_bytes_per_ns,272.05
dgb_top,bench_read_latency_cycles,10
dgb_top,bench_retry_loop_cycles,7
dgb_top,bench_write_bytes_per_ns,272.05
dgb_top,cell_area_um2,15577.5
dgb_top,core_area_um2,226253
dgb_top,die_area_um2,227796
dgb_top,excepted_endpoints,0
dgb_top,exceptions,4
dgb_top,hold_slack_ns,0.00912
dgb_top,period_ns,0.941
dgb_top,power_mw,439.179
dgb_top,read_latency_beyond_fifo_cycles,8
dgb_top,setup_slack_ns,0.029921
dgb_top,synth_cells,40559
dgb_top,timed_endpoints,74408
dgb_top,wire_length_um,2.76551e+06
