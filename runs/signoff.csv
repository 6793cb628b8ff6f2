name,figure,value
lsc_tile,bench_l1_port_util_pct,100
lsc_tile,bench_latency_cycles,13
lsc_tile,bench_line_stream_cycles,1024
lsc_tile,bench_workload_from_ns,444
lsc_tile,bench_workload_to_ns,3273
lsc_tile,cell_area_um2,6006.41
lsc_tile,core_area_um2,10328.1
lsc_tile,die_area_um2,10774.5
lsc_tile,excepted_endpoints,0
lsc_tile,exceptions,2
lsc_tile,hold_slack_ns,0.009249
lsc_tile,period_ns,0.943
lsc_tile,power_mw,4.3588
lsc_tile,setup_slack_ns,0.039004
lsc_tile,synth_cells,30214
lsc_tile,timed_endpoints,44354
lsc_tile,wire_length_um,168716
