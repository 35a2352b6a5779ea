name,figure,value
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
sched_part,cell_area_um2,4319.85
sched_part,core_area_um2,13017.6
sched_part,die_area_um2,13525.8
sched_part,excepted_endpoints,0
sched_part,exceptions,2
sched_part,hold_slack_ns,0.012147
sched_part,period_ns,1.111
sched_part,power_mw,32.5714
sched_part,setup_slack_ns,0.0559
sched_part,synth_cells,25538
sched_part,timed_endpoints,21588
sched_part,wire_length_um,178974
