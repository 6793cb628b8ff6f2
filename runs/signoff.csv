name,figure,value
cuphea_lsc,bench_l1_port_util_pct,100
cuphea_lsc,bench_latency_cycles,13
cuphea_lsc,bench_line_stream_cycles,1024
cuphea_lsc,bench_workload_from_ns,444
cuphea_lsc,bench_workload_to_ns,3273
cuphea_lsc,cell_area_um2,4811.39
cuphea_lsc,core_area_um2,125550
cuphea_lsc,die_area_um2,125550
cuphea_lsc,excepted_endpoints,432
cuphea_lsc,exceptions,19
cuphea_lsc,hold_slack_ns,0.009377
cuphea_lsc,max_delays_ns,5.943
cuphea_lsc,period_ns,0.943
cuphea_lsc,power_mw,108.171
cuphea_lsc,setup_slack_ns,0.058353
cuphea_lsc,synth_cells,17188
cuphea_lsc,timed_endpoints,34284
cuphea_lsc,wire_length_um,464321
cuphea_lsc-revb,bench_l1_port_util_pct,100
cuphea_lsc-revb,bench_latency_cycles,13
cuphea_lsc-revb,bench_line_stream_cycles,1024
cuphea_lsc-revb,bench_workload_from_ns,444
cuphea_lsc-revb,bench_workload_to_ns,3273
cuphea_lsc-revb,cell_area_um2,4938.09
cuphea_lsc-revb,core_area_um2,125550
cuphea_lsc-revb,die_area_um2,125550
cuphea_lsc-revb,excepted_endpoints,2812
cuphea_lsc-revb,exceptions,19
cuphea_lsc-revb,hold_slack_ns,0.009474
cuphea_lsc-revb,max_delays_ns,5.943
cuphea_lsc-revb,period_ns,0.943
cuphea_lsc-revb,power_mw,108.056
cuphea_lsc-revb,setup_slack_ns,0.05074
cuphea_lsc-revb,synth_cells,17541
cuphea_lsc-revb,timed_endpoints,34257
cuphea_lsc-revb,wire_length_um,481655
cuphea_lsc-revc,bench_l1_port_util_pct,100
cuphea_lsc-revc,bench_latency_cycles,13
cuphea_lsc-revc,bench_line_stream_cycles,1024
cuphea_lsc-revc,bench_workload_from_ns,444
cuphea_lsc-revc,bench_workload_to_ns,3273
cuphea_lsc-revc,cell_area_um2,4940.36
cuphea_lsc-revc,core_area_um2,125550
cuphea_lsc-revc,die_area_um2,125550
cuphea_lsc-revc,excepted_endpoints,2812
cuphea_lsc-revc,exceptions,19
cuphea_lsc-revc,hold_slack_ns,0.009468
cuphea_lsc-revc,max_delays_ns,5.943
cuphea_lsc-revc,period_ns,0.943
cuphea_lsc-revc,power_mw,108.057
cuphea_lsc-revc,setup_slack_ns,0.050717
cuphea_lsc-revc,synth_cells,17718
cuphea_lsc-revc,timed_endpoints,34257
cuphea_lsc-revc,wire_length_um,482248
lsc_tile,bench_l1_port_util_pct,100
lsc_tile,bench_latency_cycles,13
lsc_tile,bench_line_stream_cycles,1024
lsc_tile,bench_workload_from_ns,444
lsc_tile,bench_workload_to_ns,3273
lsc_tile,cell_area_um2,6007.92
lsc_tile,core_area_um2,10328.1
lsc_tile,die_area_um2,10774.5
lsc_tile,excepted_endpoints,0
lsc_tile,exceptions,2
lsc_tile,hold_slack_ns,0.005765
lsc_tile,period_ns,0.943
lsc_tile,power_mw,4.69667
lsc_tile,setup_slack_ns,0.042879
lsc_tile,synth_cells,30272
lsc_tile,timed_endpoints,44354
lsc_tile,wire_length_um,169272
