name,figure,value
sched_slice,bench_backlog_grants_per_kcycle,4000
sched_slice,bench_backlog_one_array_grants_per_kcycle,4000
sched_slice,bench_concentrated_grants_per_kcycle,915
sched_slice,bench_every_group_latency_max_cycles,11
sched_slice,bench_latency_wait_after_visible_max_cycles,5
sched_slice,bench_pull_latency_max_cycles,6
sched_slice,bench_starve_refused_descriptors,0
sched_slice,bench_starve_refused_wait_max_cycles,200
sched_slice,bench_starve_single_pull_latency_max_cycles,7
sched_slice,bench_stream_enqueue_stall_max_cycles,483
sched_slice,bench_sustained_enqueues_per_kcycle,2000
sched_slice,bench_sustained_grants_per_kcycle,2000
sched_slice,cell_area_um2,8668.83
sched_slice,core_area_um2,14852.8
sched_slice,die_area_um2,15941
sched_slice,excepted_endpoints,0
sched_slice,exceptions,4
sched_slice,hold_slack_ns,-0.000574
sched_slice,period_ns,1
sched_slice,power_mw,40.2295
sched_slice,setup_slack_ns,-0.062475
sched_slice,synth_cells,55379
sched_slice,timed_endpoints,23682
sched_slice,wire_length_um,613326
sched_top,bench_backlog_grants_per_kcycle,4000
sched_top,bench_backlog_one_array_grants_per_kcycle,4000
sched_top,bench_concentrated_grants_per_kcycle,915
sched_top,bench_every_group_latency_max_cycles,11
sched_top,bench_latency_wait_after_visible_max_cycles,5
sched_top,bench_pull_latency_max_cycles,6
sched_top,bench_starve_refused_descriptors,0
sched_top,bench_starve_refused_wait_max_cycles,200
sched_top,bench_starve_single_pull_latency_max_cycles,7
sched_top,bench_stream_enqueue_stall_max_cycles,483
sched_top,bench_sustained_enqueues_per_kcycle,2000
sched_top,bench_sustained_grants_per_kcycle,2000
sched_top,cell_area_um2,10037.9
sched_top,core_area_um2,122060
sched_top,die_area_um2,125156
sched_top,excepted_endpoints,320
sched_top,exceptions,20
sched_top,hold_slack_ns,-0.530034
sched_top,max_delays_ns,17.5
sched_top,period_ns,1
sched_top,power_mw,238.696
sched_top,setup_slack_ns,-1.63126
sched_top,synth_cells,37998
sched_top,timed_endpoints,41604
sched_top,wire_length_um,1.46607e+06
