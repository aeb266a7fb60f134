name,figure,value
egress_mirror,bench_copies_per_kcycle,1000
egress_mirror,bench_cycles,3181
egress_mirror,cell_area_um2,8099.03
egress_mirror,core_area_um2,35544.4
egress_mirror,core_aspect,1.50281
egress_mirror,die_area_um2,37225.9
egress_mirror,excepted_endpoints,80
egress_mirror,exceptions,18
egress_mirror,hold_slack_ns,0.00347
egress_mirror,max_delays_ns,11.869
egress_mirror,period_ns,0.96
egress_mirror,power_mw,176.225
egress_mirror,setup_slack_ns,0.015061
egress_mirror,synth_cells,43323
egress_mirror,timed_endpoints,47590
egress_mirror,wire_length_um,871995
