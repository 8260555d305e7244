name,figure,value
tsi_slice,bench_cycles,43981
tsi_slice,bench_port_gbps,135.74
tsi_slice,bench_read_latency_cycles,7
tsi_slice,bench_workload_from_ns,38544.2
tsi_slice,bench_workload_to_ns,40475.4
tsi_slice,cell_area_um2,2432.45
tsi_slice,core_area_um2,24869.2
tsi_slice,die_area_um2,26144.5
tsi_slice,excepted_endpoints,0
tsi_slice,exceptions,2
tsi_slice,hold_slack_ns,0.003178
tsi_slice,period_ns,0.943
tsi_slice,power_mw,41.4185
tsi_slice,setup_slack_ns,0.005778
tsi_slice,synth_cells,11718
tsi_slice,timed_endpoints,15054
tsi_slice,wire_length_um,354286
tsi_top,bench_cycles,43981
tsi_top,bench_port_gbps,135.74
tsi_top,bench_read_latency_cycles,7
tsi_top,bench_workload_from_ns,38544.2
tsi_top,bench_workload_to_ns,40475.4
tsi_top,cell_area_um2,2139.53
tsi_top,core_area_um2,134234
tsi_top,die_area_um2,135681
tsi_top,excepted_endpoints,0
tsi_top,exceptions,2
tsi_top,hold_slack_ns,0.005756
tsi_top,period_ns,0.943
tsi_top,power_mw,192.406
tsi_top,setup_slack_ns,0.026254
tsi_top,synth_cells,4989
tsi_top,timed_endpoints,14882
tsi_top,wire_length_um,349084
