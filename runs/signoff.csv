name,figure,value
fatsia_cpe,bench_cmd_interval_cycles,3
fatsia_cpe,bench_cpl_interval_cycles,1.84
fatsia_cpe,bench_cycles,31808
fatsia_cpe,bench_dup_latency_cycles,10
fatsia_cpe,bench_inorder_many_queues_cmd_interval_cycles,3
fatsia_cpe,bench_inorder_many_queues_cpl_interval_cycles,1.643
fatsia_cpe,bench_inorder_one_queue_cmd_interval_cycles,3
fatsia_cpe,bench_inorder_one_queue_cpl_interval_cycles,1.136
fatsia_cpe,bench_new_latency_cycles,6
fatsia_cpe,cell_area_um2,7241.19
fatsia_cpe,core_area_um2,49688.6
fatsia_cpe,die_area_um2,50674
fatsia_cpe,excepted_endpoints,332
fatsia_cpe,exceptions,14
fatsia_cpe,hold_slack_ns,0.007384
fatsia_cpe,liberty_power_mw,35.0894
fatsia_cpe,max_delays_ns,1
fatsia_cpe,period_ns,1
fatsia_cpe,power_mw,110.509
fatsia_cpe,setup_slack_ns,0.027325
fatsia_cpe,synth_cells,34399
fatsia_cpe,timed_endpoints,41974
fatsia_cpe,wire_length_um,681950
fatsia_cpe_eco,bench_cmd_interval_cycles,3
fatsia_cpe_eco,bench_cpl_interval_cycles,1.84
fatsia_cpe_eco,bench_cycles,31808
fatsia_cpe_eco,bench_dup_latency_cycles,10
fatsia_cpe_eco,bench_inorder_many_queues_cmd_interval_cycles,3
fatsia_cpe_eco,bench_inorder_many_queues_cpl_interval_cycles,1.643
fatsia_cpe_eco,bench_inorder_one_queue_cmd_interval_cycles,3
fatsia_cpe_eco,bench_inorder_one_queue_cpl_interval_cycles,1.136
fatsia_cpe_eco,bench_new_latency_cycles,6
fatsia_cpe_eco,bench_reexec_latency_cycles,6
fatsia_cpe_eco,cell_area_um2,7241.19
fatsia_cpe_eco,core_area_um2,49688.6
fatsia_cpe_eco,die_area_um2,50674
fatsia_cpe_eco,excepted_endpoints,332
fatsia_cpe_eco,exceptions,14
fatsia_cpe_eco,hold_slack_ns,0.007389
fatsia_cpe_eco,liberty_power_mw,35.1699
fatsia_cpe_eco,max_delays_ns,1
fatsia_cpe_eco,period_ns,1
fatsia_cpe_eco,power_mw,110.59
fatsia_cpe_eco,setup_slack_ns,0.027256
fatsia_cpe_eco,synth_cells,34509
fatsia_cpe_eco,timed_endpoints,41974
fatsia_cpe_eco,wire_length_um,681986
