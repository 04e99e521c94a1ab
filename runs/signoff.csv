name,figure,value
mlu,bench_flits_per_kcycle,1000
mlu,bench_ingress_credits,7
mlu,bench_land_latency_cycles,7
mlu,bench_steady_end_ns,2605
mlu,bench_steady_start_ns,605
mlu,cell_area_um2,4007.98
mlu,core_area_um2,95747.4
mlu,die_area_um2,95747.4
mlu,excepted_endpoints,4578
mlu,exceptions,8
mlu,hold_slack_ns,0.00666
mlu,max_delays_ns,11
mlu,period_ns,1
mlu,power_mw,106.753
mlu,setup_slack_ns,0.009294
mlu,sustained_rate_per_depth,1
mlu,synth_cells,13262
mlu,timed_endpoints,38518
mlu,wire_length_um,396606
mlu_tile,bench_flits_per_kcycle,1000
mlu_tile,bench_ingress_credits,7
mlu_tile,bench_land_latency_cycles,7
mlu_tile,bench_steady_end_ns,2605
mlu_tile,bench_steady_start_ns,605
mlu_tile,cell_area_um2,3835.05
mlu_tile,core_area_um2,6744.59
mlu_tile,die_area_um2,6936.11
mlu_tile,excepted_endpoints,0
mlu_tile,exceptions,2
mlu_tile,hold_slack_ns,0.002435
mlu_tile,period_ns,1
mlu_tile,power_mw,11.0189
mlu_tile,setup_slack_ns,0.021463
mlu_tile,synth_cells,20102
mlu_tile,timed_endpoints,24142
mlu_tile,wire_length_um,135600
