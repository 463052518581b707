name,figure,value
aou,bench_atomics_per_kcycle,4000
aou,bench_host_atomics_per_kcycle,500
aou,bench_host_atomics_per_kcycle_answer_1_100,500
aou,bench_host_atomics_per_kcycle_answer_5,500
aou,bench_line_atomics_per_kcycle,1000
aou,bench_mbist_cycles,7330
aou,bench_power_up_requests_taken,0
aou,bench_random_page_atomics_per_kcycle,2551
aou,bench_request_latency_cycles,9
aou,bench_return_latency_cycles,9
aou,bench_single_stream_atomics_per_kcycle,2681
aou,bench_stream_return_latency_cycles,10
aou,cell_area_um2,8507.08
aou,core_area_um2,18184.2
aou,die_area_um2,68233.5
aou,excepted_endpoints,4350
aou,exceptions,14
aou,hold_slack_ns,0.005253
aou,max_delays_ns,4
aou,period_ns,1
aou,power_mw,222.481
aou,setup_slack_ns,0.032974
aou,synth_cells,33983
aou,timed_endpoints,97729
aou,wire_length_um,665073
aou-eco1,bench_atomics_per_kcycle,4000
aou-eco1,bench_host_atomics_per_kcycle,500
aou-eco1,bench_line_atomics_per_kcycle,1000
aou-eco1,bench_mbist_cycles,7330
aou-eco1,bench_random_page_atomics_per_kcycle,2551
aou-eco1,bench_request_latency_cycles,9
aou-eco1,bench_return_latency_cycles,9
aou-eco1,bench_single_stream_atomics_per_kcycle,2681
aou-eco1,bench_stream_return_latency_cycles,10
aou-eco1,cell_area_um2,8035.53
aou-eco1,core_area_um2,18184.2
aou-eco1,die_area_um2,68233.5
aou-eco1,excepted_endpoints,4336
aou-eco1,exceptions,14
aou-eco1,hold_slack_ns,0.002729
aou-eco1,max_delays_ns,4
aou-eco1,period_ns,1
aou-eco1,power_mw,221.429
aou-eco1,setup_slack_ns,0.040573
aou-eco1,synth_cells,32986
aou-eco1,timed_endpoints,95581
aou-eco1,wire_length_um,650955
aou_slice,bench_atomics_per_kcycle,4000
aou_slice,bench_host_atomics_per_kcycle,500
aou_slice,bench_host_atomics_per_kcycle_answer_1_100,500
aou_slice,bench_host_atomics_per_kcycle_answer_5,500
aou_slice,bench_line_atomics_per_kcycle,1000
aou_slice,bench_mbist_cycles,7330
aou_slice,bench_power_up_requests_taken,0
aou_slice,bench_random_page_atomics_per_kcycle,2551
aou_slice,bench_request_latency_cycles,9
aou_slice,bench_return_latency_cycles,9
aou_slice,bench_single_stream_atomics_per_kcycle,2681
aou_slice,bench_stream_return_latency_cycles,10
aou_slice,cell_area_um2,4497.03
aou_slice,core_area_um2,10199.9
aou_slice,die_area_um2,12101.6
aou_slice,excepted_endpoints,0
aou_slice,exceptions,8
aou_slice,hold_slack_ns,0.001802
aou_slice,period_ns,1
aou_slice,power_mw,45.8503
aou_slice,setup_slack_ns,0.039513
aou_slice,synth_cells,24418
aou_slice,timed_endpoints,43743
aou_slice,wire_length_um,210526
