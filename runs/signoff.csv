name,figure,value
kelvin_sce,bench_first_write_loaded_mbps,3813
kelvin_sce,bench_first_write_mbps,7542
kelvin_sce,bench_hit_latency_cycles,8
kelvin_sce,bench_hit_mbps,57606
kelvin_sce,bench_read_wait_cycles,274
kelvin_sce,cell_area_um2,7419.59
kelvin_sce,core_area_um2,101397
kelvin_sce,die_area_um2,101707
kelvin_sce,excepted_endpoints,18188
kelvin_sce,exceptions,12
kelvin_sce,hold_slack_ns,0.004333
kelvin_sce,max_delays_ns,17.222
kelvin_sce,period_ns,1.111
kelvin_sce,power_mw,252
kelvin_sce,setup_slack_ns,0.011378
kelvin_sce,synth_cells,47908
kelvin_sce,timed_endpoints,38978
kelvin_sce,wire_length_um,558138
kelvin_slice,bench_slice_hit_latency_cycles,6
kelvin_slice,cell_area_um2,4653.59
kelvin_slice,core_area_um2,20290.2
kelvin_slice,die_area_um2,20428.3
kelvin_slice,excepted_endpoints,4
kelvin_slice,exceptions,6
kelvin_slice,hold_slack_ns,0.002773
kelvin_slice,max_delays_ns,0.695
kelvin_slice,period_ns,1.111
kelvin_slice,power_mw,58.4666
kelvin_slice,setup_slack_ns,0.012803
kelvin_slice,synth_cells,26619
kelvin_slice,timed_endpoints,27944
kelvin_slice,wire_length_um,264659
