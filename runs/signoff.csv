name,figure,value
aou_slice,bench_atomics_per_kcycle,4000
aou_slice,bench_line_atomics_per_kcycle,1000
aou_slice,bench_mbist_cycles,7338
aou_slice,bench_random_page_atomics_per_kcycle,2608
aou_slice,bench_request_latency_cycles,9
aou_slice,bench_return_latency_cycles,9
aou_slice,cell_area_um2,4655.06
aou_slice,core_area_um2,10199.9
aou_slice,die_area_um2,12101.6
aou_slice,excepted_endpoints,0
aou_slice,exceptions,8
aou_slice,hold_slack_ns,0.007373
aou_slice,period_ns,1
aou_slice,power_mw,47.4877
aou_slice,setup_slack_ns,0.030272
aou_slice,synth_cells,24029
aou_slice,timed_endpoints,43743
aou_slice,wire_length_um,199087
