name,figure,value
rideau_sched,bench_class7_share_permille,148
rideau_sched,bench_cycles,30557
rideau_sched,bench_egress_alternate_per_kcycle,4000
rideau_sched,bench_egress_contiguous_per_kcycle,4000
rideau_sched,bench_egress_per_kcycle,4000
rideau_sched,bench_enqueue_counter_per_kcycle,499
rideau_sched,bench_enqueue_free_list_classes_per_kcycle,499
rideau_sched,bench_enqueue_free_list_per_kcycle,499
rideau_sched,bench_fade_ingress_per_kcycle,998
rideau_sched,bench_full_end_ns,16963.3
rideau_sched,bench_full_start_ns,15852.3
rideau_sched,bench_idle_end_ns,33948.3
rideau_sched,bench_idle_start_ns,32218.3
rideau_sched,bench_ingress_alternate_per_kcycle,1000
rideau_sched,bench_ingress_contiguous_per_kcycle,1000
rideau_sched,bench_ingress_per_kcycle,1000
rideau_sched,cell_area_um2,6479.77
rideau_sched,core_area_um2,145527
rideau_sched,die_area_um2,149354
rideau_sched,excepted_endpoints,264
rideau_sched,exceptions,10
rideau_sched,hold_slack_ns,0.011191
rideau_sched,max_delays_ns,1.111
rideau_sched,period_ns,1.111
rideau_sched,power_mw,268.197
rideau_sched,setup_slack_ns,0.073798
rideau_sched,synth_cells,22644
rideau_sched,timed_endpoints,44856
rideau_sched,wire_length_um,510553
sched_part,bench_class7_share_permille,148
sched_part,bench_cycles,30557
sched_part,bench_egress_alternate_per_kcycle,4000
sched_part,bench_egress_contiguous_per_kcycle,4000
sched_part,bench_egress_per_kcycle,4000
sched_part,bench_enqueue_counter_per_kcycle,499
sched_part,bench_enqueue_free_list_classes_per_kcycle,499
sched_part,bench_enqueue_free_list_per_kcycle,499
sched_part,bench_fade_ingress_per_kcycle,998
sched_part,bench_full_end_ns,16963.3
sched_part,bench_full_start_ns,15852.3
sched_part,bench_idle_end_ns,33948.3
sched_part,bench_idle_start_ns,32218.3
sched_part,bench_ingress_alternate_per_kcycle,1000
sched_part,bench_ingress_contiguous_per_kcycle,1000
sched_part,bench_ingress_per_kcycle,1000
sched_part,cell_area_um2,4295.78
sched_part,core_area_um2,13017.6
sched_part,die_area_um2,13525.8
sched_part,excepted_endpoints,0
sched_part,exceptions,2
sched_part,hold_slack_ns,0.013256
sched_part,period_ns,1.111
sched_part,power_mw,32.5979
sched_part,setup_slack_ns,0.029826
sched_part,synth_cells,25538
sched_part,timed_endpoints,21588
sched_part,wire_length_um,179072
